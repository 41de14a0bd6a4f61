    task run_log_host_test(string name, output bit found);
      found = 1;
      case (name)
        "log_clear_mid_traffic":        test_joint_clear_storm();
        "log_clear_keep_full":          test_joint_clear_keep();
        "storm_host_single_words":      test_storm_host_single_words();
        "storm_host_single_words_full": test_storm_host_single_words();
        "log_overwrite_behind":         test_log_overwrite_behind();
        default: found = 0;
      endcase
    endtask

    localparam logic [31:0] LOG_ENABLE        = 32'h01;
    localparam logic [31:0] LOG_CLEAR         = 32'h04;
    localparam logic [31:0] LOG_KEEP          = 32'h10;
    localparam logic [31:0] LOG_JOINT_CLEAR   = 32'h20;
    localparam int          JOINT_STORM_PORT  = 2;
    localparam int          NEVER_SAMPLED     = 31;

    // how many of the candidates from up to to - 1 are sampled at 2^shift
    function longint sampled_between(longint from, longint to, int shift);
      longint step = 64'd1 << shift;
      if (to <= from) return 0;
      return (to + step - 1) / step - (from + step - 1) / step;
    endfunction

    function void count_classes(log_record_t records[$], int port, output longint by_class[16]);
      foreach (by_class[c]) by_class[c] = 0;
      foreach (records[r]) if (records[r].port == port && records[r].record_class != CLASS_MARK)
        by_class[records[r].record_class]++;
    endfunction

    // the new log starts with the clear's MARK, and nothing in it is stamped before that
    task check_new_log(log_record_t records[$], output longint mark_stamp);
      int older = 0, marks_seen = 0;
      mark_stamp = -1;
      if (records.size() > 0 && records[0].record_class == CLASS_MARK && records[0].detail_a == 3)
        mark_stamp = longint'(records[0].time_stamp);
      foreach (records[r]) if (records[r].record_class == CLASS_MARK) marks_seen++;
      if (mark_stamp < 0 || marks_seen != 1) begin
        fail($sformatf("%0d MARKs in the new log, the clear's MARK not first", marks_seen));
        return;
      end
      foreach (records[r])
        if (records[r].record_class != CLASS_MARK && longint'(records[r].time_stamp) < mark_stamp) begin
          if (older < 8) $display("[tb_top] slot %0d: %s, clear MARK at %0d", r, reference.record_text(records[r]),
                                  mark_stamp);
          older++;
        end
      if (older > 0) fail($sformatf("%0d records of the old log in the new ring", older));
    endtask

    // trace is taken as the sampled candidates among the last ones counted, because the sampler runs on from
    // the script start and the reference has counted every candidate since then
    task check_port_classes(log_record_t records[$], int port, int shift);
      longint in_ring[16], candidates, expected_traces, lost = 0;
      string text = "";
      count_classes(records, port, in_ring);
      candidates = counters[port].class_count[CLASS_TRACE];
      expected_traces = shift == NEVER_SAMPLED ? 0 : sampled_between(reference.trace_candidates[port] - candidates,
                                                                     reference.trace_candidates[port], shift);
      for (int c = 0; c < 16; c++) begin
        longint made = c == CLASS_TRACE ? expected_traces : counters[port].class_count[c];
        if (c == CLASS_MARK) continue;
        if (in_ring[c] > made)
          fail($sformatf("port %0d: %0d records of class %0d in the ring, %0d made", port, in_ring[c], c, made));
        lost += made - in_ring[c];
        if (in_ring[c] != 0 || made != 0) begin
          record_class_t record_class = record_class_t'(c);
          text = {text, $sformatf(" %s %0d/%0d", record_class.name(), in_ring[c], made)};
        end
      end
      $display("[tb_top] port %0d, in the ring/made:%s, dropped %0d", port, text, counters[port].log_dropped);
      if (lost != counters[port].log_dropped)
        fail($sformatf("port %0d: %0d records made and not in the ring, PORT_LOG_DROPPED %0d", port, lost,
                       counters[port].log_dropped));
    endtask

    // drops are not counted by class, so each port that drops logs one class only
    localparam int JOINT_SEGMENTS = 2;

    task test_joint_clear_storm();
      int shifts[PORTS] = '{0, 0, NEVER_SAMPLED, 3};
      real corrupt[PORTS] = '{0.0, 0.0, 1.0, 0.002};

      if (full_outstanding != 160) begin
        fail("the joint clear is a field of the upgrade");
        return;
      end
      sample_shift = 0;
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, corrupt[p]);
      load_scripts("log_clear_mid_traffic");
      foreach (port_used[p]) if (port_used[p]) begin
        configure_port(p);
        write_register(port_register(p, PORT_SAMPLE_SHIFT), 32'(shifts[p]));
      end
      bring_links_up();
      clear_statistics_and_log();
      for (int segment = 0; segment < JOINT_SEGMENTS; segment++) begin
        log_record_t records[$];
        logic [31:0] pointer, value;
        longint mark_stamp, dropped, overrun, allowance[PORTS], at_flush = 0;

        fork
          begin
            start_ports();
            wait_ports_idle(3000 * MICROSECOND);
          end
          begin
            wait_time(120 * MICROSECOND);
            read_register(port_register(JOINT_STORM_PORT, PORT_LOG_DROPPED), value);
            if (value == 0) fail("the storm port's record fifo was not full at the clear");
            foreach (counters[p]) reference.clear_counters(p);
            #(2 * MICROSECOND);
            write_register(REG_LOG_CONTROL, LOG_JOINT_CLEAR | LOG_CLEAR | LOG_ENABLE);
            read_register(REG_LOG_CONTROL, value);
            if (value != (LOG_JOINT_CLEAR | LOG_ENABLE)) fail($sformatf("REG_LOG_CONTROL reads %08h", value));
          end
        join
        drain();

        read_register(REG_LOG_POINTER, pointer);
        ring_slots(0, int'(pointer), 1 << 21, records);
        check_new_log(records, mark_stamp);
        foreach (records[r]) if (records[r].record_class != CLASS_MARK && longint'(records[r].time_stamp) == mark_stamp)
          at_flush++;
        $display("[tb_top] segment %0d: clear MARK at cycle %0d, %0d records in the new ring, %0d made in the flush cycle",
                 segment, mark_stamp, records.size(), at_flush);

        read_global_log(dropped, overrun);
        foreach (allowance[p]) allowance[p] = 1 << 30;
        judge_records(records, allowance, 0);
        foreach (port_used[p]) if (port_used[p]) check_port_classes(records, p, shifts[p]);
        if (counters[3].log_dropped != 0) fail($sformatf("port 3 dropped %0d records below its cap", counters[3].log_dropped));
        if (dropped != 0 || overrun != 0) fail($sformatf("REG_LOG_DROPPED %0d and REG_LOG_OVERRUN %0d", dropped, overrun));
      end
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.0);
    endtask

    task test_joint_clear_keep();
      log_record_t records[$];
      logic [31:0] value;
      longint written = 0, before_clear = 0, overrun_before, mark_stamp, dropped, overrun, made_total = 0;
      longint port_dropped = 0, allowance[PORTS], made;

      if (full_outstanding != 160) begin
        fail("the joint clear is a field of the upgrade");
        return;
      end
      sample_shift = 3;
      load_scripts("ring_wrap");
      foreach (port_used[p]) if (port_used[p]) configure_port(p);
      bring_links_up();
      set_ring_size(SMALL_RING_SHIFT);
      if (!ring_size_taken) return;
      write_register(REG_CONTROL, 32'h4);
      write_register(REG_LOG_CONTROL, LOG_KEEP | LOG_CLEAR | LOG_ENABLE);
      foreach (counters[p]) reference.clear_counters(p);
      start_ports();

      // fill, then errors beyond the reserve
      fill_keep_ring(before_clear);
      read_register(REG_LOG_OVERRUN, value);
      overrun_before = value;
      $display("[tb_top] before the clear: %0d records written, REG_LOG_OVERRUN %0d", before_clear, overrun_before);
      if (before_clear != SMALL_RING || overrun_before == 0)
        fail($sformatf("the ring of %0d was not full and discarding before the clear", SMALL_RING));

      // joint clear, then the new ring fills and discards in its turn
      foreach (counters[p]) reference.clear_counters(p);
      #(2 * MICROSECOND);
      write_register(REG_LOG_CONTROL, LOG_JOINT_CLEAR | LOG_KEEP | LOG_CLEAR | LOG_ENABLE);
      fill_keep_ring(written);
      wait_ports_idle(3000 * MICROSECOND);
      drain();
      settle_discards();

      written_since_clear(written);
      read_global_log(dropped, overrun);
      ring_slots(0, int'(written), SMALL_RING, records);
      check_new_log(records, mark_stamp);
      check_port_order(records, "keep after the clear");
      foreach (allowance[p]) allowance[p] = 1 << 30;
      judge_records(records, allowance, 0);
      foreach (port_used[p]) if (port_used[p]) begin
        check_port_classes_keep(records, p, made);
        made_total += made;
        port_dropped += counters[p].log_dropped;
      end
      $display("[tb_top] after the clear: %0d made and one MARK, %0d written, %0d dropped, REG_LOG_DROPPED %0d, REG_LOG_OVERRUN %0d",
               made_total, written, port_dropped, dropped, overrun);
      if (written != SMALL_RING || overrun == 0) fail("the ring did not fill again after the clear");
      if (made_total + 1 != written + port_dropped + dropped + overrun)
        fail($sformatf("%0d records made and one MARK, %0d written, %0d dropped, %0d voided and %0d discarded",
                       made_total, written, port_dropped, dropped, overrun));
    endtask

    // Trace fills the ring up to the reserve and errors then fill it. The fifos are full of trace, so the
    // errors take up to 164 us to reach the merge.
    task fill_keep_ring(output longint written);
      realtime limit = $realtime + 600 * MICROSECOND;
      written = 0;
      do begin
        wait_time(5 * MICROSECOND);
        written_since_clear(written);
      end while (written < SMALL_RING - SMALL_RESERVE && $realtime < limit);
      for (int p = 0; p < 2; p++) arm_fault(p, FAULT_DATA_CORRUPT, 2 * SMALL_RESERVE);
      do begin
        wait_time(5 * MICROSECOND);
        written_since_clear(written);
      end while (written < SMALL_RING && $realtime < limit);
    endtask

    // the merge discards what the fifos still hold at the caps after the pointer has stopped
    task settle_discards();
      logic [31:0] earlier, latest;
      realtime limit = $realtime + 1000 * MICROSECOND;
      read_register(REG_LOG_OVERRUN, latest);
      do begin
        earlier = latest;
        wait_time(10 * MICROSECOND);
        read_register(REG_LOG_OVERRUN, latest);
      end while (latest != earlier && $realtime < limit);
      if (latest != earlier) fail("REG_LOG_OVERRUN never settled");
    endtask

    // REG_LOG_OVERRUN is shared by the ports, so each class is bounded from above only
    task check_port_classes_keep(log_record_t records[$], int port, output longint made);
      longint in_ring[16], candidates, expected_traces;
      count_classes(records, port, in_ring);
      candidates = counters[port].class_count[CLASS_TRACE];
      expected_traces = sampled_between(reference.trace_candidates[port] - candidates, reference.trace_candidates[port],
                                        sample_shift);
      made = expected_traces;
      for (int c = 0; c < 16; c++) begin
        longint limit = c == CLASS_TRACE ? expected_traces : counters[port].class_count[c];
        if (c == CLASS_MARK) continue;
        if (c != CLASS_TRACE) made += limit;
        if (in_ring[c] > limit)
          fail($sformatf("port %0d: %0d records of class %0d in the ring, %0d made", port, in_ring[c], c, limit));
      end
      $display("[tb_top] port %0d: %0d TRACE of %0d sampled and %0d error records in the ring, %0d made, %0d dropped",
               port, in_ring[CLASS_TRACE], expected_traces, port_records(records, port) - in_ring[CLASS_TRACE], made,
               counters[port].log_dropped);
    endtask

    // host packets of one word, kept queued in the bridge

    localparam logic [31:0] HOST_WRITE_AREA = 32'h40_0000;
    localparam logic [31:0] HOST_READ_AREA  = 32'hC0_0000;
    localparam int          HOST_ROWS       = 32;
    localparam int          HOST_QUEUED     = 4;
    localparam int          HOST_BATCH      = 16;

    bit     host_hammering;
    longint host_commands;
    longint host_reads;
    longint host_errors;

    // each command opens another row in its bank, and the reads land in the log's own banks
    function logic [31:0] single_word_address(logic [31:0] area, longint index);
      return area + 32'((index / 2) % HOST_ROWS) * 32'h400 + 32'(index % 2) * 32'h200 + 32'(index % 7);
    endfunction

    function logic [31:0] read_pattern(logic [31:0] address);
      return {address[23:0], 8'h5A} ^ 32'hC3A5_0F96;
    endfunction

    task prepare_host_read_area();
      bit ok;
      for (int i = 0; i < 2 * HOST_ROWS * 7; i++) begin
        logic [31:0] address = single_word_address(HOST_READ_AREA, i);
        logic [31:0] words[$] = '{read_pattern(address)};
        host.mem_write(address, words, ok);
        if (!ok) fail($sformatf("host read area word %06h not written", address));
      end
    endtask

    task take_reply_byte(output logic [7:0] value, output bit ok);
      realtime limit = $realtime + 100 * MICROSECOND;
      while (host.from_card.size() == 0 && $realtime < limit) #(host.clock_period);
      ok = host.from_card.size() > 0;
      value = ok ? host.from_card.pop_front() : 8'h00;
    endtask

    // the turn is given up between batches, or the test's register reads would never get through
    task hammer_single_words();
      longint index = 0;
      logic [31:0] addresses[$];
      host_commands = 0;
      host_reads = 0;
      host_errors = 0;
      while (host_hammering) begin
        host.take_turn();
        for (int sent = 0; sent < HOST_BATCH || addresses.size() > 0; ) begin
          logic [7:0] code, data[4];
          bit ok;
          while (sent < HOST_BATCH && addresses.size() < HOST_QUEUED) begin
            logic [31:0] address;
            if (index % 2 == 0) begin
              address = single_word_address(HOST_WRITE_AREA, index);
              host.to_card = {host.to_card, HOST_MEM_WRITE, host.little_endian(address), 8'd1, 8'd0,
                              host.little_endian(32'(index))};
            end else begin
              address = single_word_address(HOST_READ_AREA, index);
              host.to_card = {host.to_card, HOST_MEM_READ, host.little_endian(address), 8'd1, 8'd0};
            end
            addresses.push_back(address);
            index++;
            sent++;
          end
          take_reply_byte(code, ok);
          if (ok && code == (HOST_MEM_READ | HOST_RESPONSE)) begin
            logic [31:0] address = addresses.pop_front();
            foreach (data[b]) if (ok) take_reply_byte(data[b], ok);
            if (ok && {data[3], data[2], data[1], data[0]} != read_pattern(address)) begin
              if (host_errors < 4) fail($sformatf("one-word read of %06h gave %02h%02h%02h%02h", address, data[3],
                                                  data[2], data[1], data[0]));
              host_errors++;
            end
            host_reads++;
          end else if (ok && code == (HOST_MEM_WRITE | HOST_RESPONSE)) begin
            void'(addresses.pop_front());
          end else begin
            if (ok && code == HOST_ERROR) take_reply_byte(code, ok);
            fail($sformatf("one-word packet answered %02h (ok %0d)", code, ok));
            host_errors++;
            host_hammering = 0;
            host.to_card.delete();
            host.from_card.delete();
            addresses = {};
            break;
          end
          host_commands++;
        end
        host.busy = 0;
        wait_time(2 * host.clock_period);
      end
    endtask

    // reads of the window edges go between two batches, so each edge is taken half way through its read
    task window_edge(output longint pointer, output longint host_bytes, output realtime at);
      logic [31:0] value;
      realtime sent;
      host.take_turn();
      host.busy = 0;
      sent = $realtime;
      read_register(REG_LOG_POINTER, value);
      at = (sent + $realtime) / 2.0;
      pointer = value;
      read_register(REG_MEM_BYTES + 16'(4 * 5), value);
      host_bytes = value;
    endtask

    task test_storm_host_single_words();
      log_record_t records[$];
      longint first, last, host_first, host_last, commands_first, commands_last, dropped, overrun;
      longint bytes_first, bytes_last;
      realtime opened, closed, traffic_end;
      real seconds, traffic_rate;
      int passes = (full_length ? length_scale : 9) + 1;

      use_full_outstanding();
      sample_shift = 6;
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.5);
      prepare_host_read_area();
      traffic_end = real'(passes) * 1000.0 / LINE_RATE_READS * 1.0e12;
      fork
        run_traffic("storm_host", 1000_000 * MICROSECOND);
        begin
          wait_traffic(40 * MICROSECOND);
          host_hammering = 1;
          hammer_single_words();
        end
        begin
          wait_traffic(80 * MICROSECOND);
          memory_bytes(bytes_first);
          window_edge(first, host_first, opened);
          commands_first = host_commands;
          wait_time(traffic_end - 140 * MICROSECOND);
          window_edge(last, host_last, closed);
          commands_last = host_commands;
          memory_bytes(bytes_last);
          host_hammering = 0;
        end
      join
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.0);
      judge_whole_ring(records, dropped, overrun);

      seconds = (closed - opened) / 1.0e12;
      traffic_rate = real'(bytes_last - bytes_first) / seconds;
      $display("[tb_top] host: %0d one-word commands in the window of %0.1f us, %0.2f M commands/s, %0.2f MB/s at the SDRAM",
               commands_last - commands_first, seconds * 1.0e6, real'(commands_last - commands_first) / seconds / 1.0e6,
               real'(host_last - host_first) / seconds / 1.0e6);
      $display("[tb_top] window of %0.1f us, %0d records, SDRAM %0.1f MB/s against %0.0f MB/s", seconds * 1.0e6,
               last - first, traffic_rate / 1.0e6, MEMORY_BUDGET / 1.0e6);
      if (commands_last - commands_first < 100) fail("the host sent too few one-word commands to load the SDRAM");
      if (host_errors != 0) fail($sformatf("%0d one-word packets failed", host_errors));
      if (traffic_rate > MEMORY_BUDGET) fail("SDRAM traffic above the budget");
      if (dropped != 0 || overrun != 0) fail($sformatf("REG_LOG_DROPPED %0d and REG_LOG_OVERRUN %0d", dropped, overrun));

      foreach (port_used[p]) if (port_used[p]) begin
        longint made = records_made(p);
        int in_ring = port_records(records, p);
        int in_window = port_records(records, p, int'(first), int'(last));
        real rate = real'(in_window) / seconds;
        $display("[tb_top] port %0d: %0.2f M records/s (%0.1f MB/s) in the window, %0d made, %0d in the ring, %0d dropped",
                 p, rate / 1.0e6, 16.0 * rate / 1.0e6, made, in_ring, counters[p].log_dropped);
        if (made != longint'(in_ring) + counters[p].log_dropped)
          fail($sformatf("port %0d: %0d made, %0d in the ring and %0d dropped", p, made, in_ring, counters[p].log_dropped));
        if (real'(in_window) > PORT_LOG_CAP * seconds + real'(CAP_SLACK))
          fail($sformatf("port %0d: %0d records in %0.1f us, above the cap", p, in_window, seconds * 1.0e6));
        if (real'(in_window) < PORT_LOG_CAP * seconds - real'(CAP_SLACK))
          fail($sformatf("port %0d: %0d records in %0.1f us, %0.0f at the cap", p, in_window, seconds * 1.0e6,
                         PORT_LOG_CAP * seconds));
        if (counters[p].log_dropped == 0) fail($sformatf("the storm on port %0d never reached the cap", p));
      end
    endtask

    // REG_LOG_READ as the card holds it, counted on from the host's own count
    task card_read_count(longint near, output longint count);
      logic [31:0] value;
      read_register(REG_LOG_READ, value);
      count = near + (longint'(value[21:0]) - near % WRITTEN_MODULO + WRITTEN_MODULO) % WRITTEN_MODULO;
    endtask

    // a record that the host kept can be overwritten before its REG_LOG_READ write lands, and is then in
    // REG_LOG_OVERRUN as well. The rise of REG_LOG_OVERRUN across the read and the write bounds that excess.
    localparam int BEHIND_BLOCK = 128;

    task test_log_overwrite_behind();
      log_record_t kept[$], records[$];
      logic [31:0] value;
      longint written = 0, read_count = 0, card_read, skipped = 0, polls = 0, excess_bound = 0;
      longint overrun_before, overrun_after, dropped, overrun, made = 0, port_dropped = 0, allowance[PORTS];
      bit traffic = 1;

      sample_shift = 1;
      prepare_small_ring("ring_wrap_poll", 0);
      if (!ring_size_taken) return;
      fork
        begin
          start_ports();
          wait_ports_idle(5000 * MICROSECOND);
          drain();
          traffic = 0;
        end
        for (bit finished = 0; !finished; ) begin
          int count;
          bit last_pass = !traffic;
          written_since_clear(written);
          card_read_count(read_count, card_read);
          if (card_read > read_count) begin
            skipped += card_read - read_count;
            read_count = card_read;
          end
          count = int'(written - read_count);
          if (count > BEHIND_BLOCK) count = BEHIND_BLOCK;
          if (count == 0) begin
            if (last_pass) finished = 1;
            else wait_time(2 * MICROSECOND);
            continue;
          end
          ring_slots(read_count, count, SMALL_RING, records);

          // keep what was not overwritten while the packet ran
          read_register(REG_LOG_OVERRUN, value);
          overrun_before = value;
          card_read_count(read_count, card_read);
          foreach (records[r]) if (read_count + r >= card_read) kept.push_back(records[r]);
          if (card_read > read_count) skipped += card_read - read_count < count ? card_read - read_count : count;
          if (card_read < read_count + count) begin
            longint kept_now = read_count + count - (card_read > read_count ? card_read : read_count);
            read_count += count;
            write_register(REG_LOG_READ, 32'(read_count % WRITTEN_MODULO));
            read_register(REG_LOG_OVERRUN, value);
            overrun_after = value;
            excess_bound += overrun_after - overrun_before < kept_now ? overrun_after - overrun_before : kept_now;
          end else begin
            read_count = card_read;
          end
          polls++;
        end
      join

      read_global_log(dropped, overrun);
      $display("[tb_top] %0d polls, %0d records written, %0d wraps, %0d read, %0d skipped, REG_LOG_OVERRUN %0d",
               polls, written, written / SMALL_RING, kept.size(), skipped, overrun);
      $display("[tb_top] read plus overrun exceeds written by %0d, bound %0d", longint'(kept.size()) + overrun - written,
               excess_bound);
      if (written / SMALL_RING < 8) fail("the ring wrapped fewer than eight times");
      if (overrun == 0) fail("the host never fell a ring behind");
      if (longint'(kept.size()) + overrun < written || longint'(kept.size()) + overrun > written + excess_bound)
        fail($sformatf("%0d records read and %0d overrun for %0d written, at most %0d counted twice", kept.size(),
                       overrun, written, excess_bound));
      check_port_order(kept, "behind");
      foreach (allowance[p]) allowance[p] = 1 << 30;
      judge_records(kept, allowance, 0);
      foreach (port_used[p]) if (port_used[p]) begin
        read_counters(p);
        made += records_made(p);
        port_dropped += counters[p].log_dropped;
      end
      if (made + 1 != written + port_dropped + dropped)
        fail($sformatf("%0d records made and one MARK, %0d written and %0d dropped", made, written, port_dropped + dropped));
    endtask
