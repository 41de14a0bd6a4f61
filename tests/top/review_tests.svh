    task run_review_test(string name, output bit found);
      found = 1;
      case (name)
        "late_ack_pairs":        test_late_ack_pairs();
        "ring_wrap_overwrite":   test_ring_wrap_overwrite();
        "ring_wrap_keep":        test_ring_wrap_keep();
        "ring_wrap_poll":        test_ring_wrap_poll();
        "log_clear_mid_traffic_release1": test_log_clear_mid_traffic();
        "storm_two_ports":       test_storm('{1, 1, 0, 0});
        "storm_four_ports":      test_storm('{1, 1, 1, 1});
        "trigger_post_storm":    test_trigger_post_storm();
        default: found = 0;
      endcase
    endtask

    localparam logic [15:0] REG_LOG_WRITTEN   = 16'h0018;
    localparam logic [15:0] REG_LOG_RING_SIZE = 16'h001C;
    localparam longint      WRITTEN_MODULO    = 64'd1 << 22;
    localparam int          SMALL_RING_SHIFT  = 10;
    localparam int          SMALL_RING        = 1 << SMALL_RING_SHIFT;
    localparam int          SMALL_RESERVE     = SMALL_RING >> 5;
    localparam real         PORT_LOG_CAP      = 3.125e6;
    localparam real         MEMORY_BUDGET     = 373.0e6;

    // A port may hand over eight records above its cap in any window, and up to 16 records taken before the
    // window opens can still be written inside it.
    localparam int          CAP_SLACK         = 24;

    bit ring_size_taken;

    task set_ring_size(int shift);
      logic [31:0] value;
      write_register(REG_LOG_RING_SIZE, 32'(shift));
      read_register(REG_LOG_RING_SIZE, value);
      ring_size_taken = value == 32'(shift);
      if (!ring_size_taken) fail($sformatf("REG_LOG_RING_SIZE reads %08h after a write of %0d", value, shift));
    endtask

    // records written since the log clear, counted past 2^22 by the caller's last value
    task written_since_clear(inout longint total);
      logic [31:0] value;
      read_register(REG_LOG_WRITTEN, value);
      total += (longint'(value[21:0]) - total % WRITTEN_MODULO + WRITTEN_MODULO) % WRITTEN_MODULO;
    endtask

    task ring_slots(longint first, int count, int ring, output log_record_t records[$]);
      logic [31:0] words[$];
      int done = 0;
      bit ok;
      records = {};
      while (done < count) begin
        int slot = int'((first + done) % ring);
        int chunk = count - done;
        if (chunk > ring - slot) chunk = ring - slot;
        host.mem_read(32'(SDRAM_LOG_BASE) + 32'(4 * slot), 4 * chunk, words, ok);
        if (!ok) begin
          fail($sformatf("ring slots %0d to %0d not read", slot, slot + chunk - 1));
          return;
        end
        for (int r = 0; r + 3 < words.size(); r += 4)
          records.push_back({words[r + 3], words[r + 2], words[r + 1], words[r]});
        done += chunk;
      end
    endtask

    function longint error_records(int port);
      longint made = 0;
      for (int c = 0; c < 16; c++) if (c != CLASS_TRACE && c != CLASS_MARK) made += counters[port].class_count[c];
      return made;
    endfunction

    // candidate n since the script started is kept when n mod 2^k is 0
    function longint sampled_traces(int port);
      longint candidates = counters[port].class_count[CLASS_TRACE];
      if (!trace_enable || sample_shift == 31) return 0;
      return (candidates + (64'd1 << sample_shift) - 1) >> sample_shift;
    endfunction

    function longint records_made(int port);
      return error_records(port) + sampled_traces(port);
    endfunction

    task read_global_log(output longint dropped, output longint overrun);
      logic [31:0] value;
      read_register(REG_LOG_DROPPED, value);
      dropped = value;
      read_register(REG_LOG_OVERRUN, value);
      overrun = value;
    endtask

    // Each port's records in the order of the given list are compared with the reference, which must have
    // predicted every one of them. Up to allowance records per port may be missing.
    task judge_records(log_record_t records[$], longint allowance[PORTS], bit with_counters = 1);
      log_record_t by_port[PORTS][$];
      foreach (records[r]) if (records[r].record_class != CLASS_MARK) by_port[records[r].port].push_back(records[r]);
      foreach (port_used[p]) if (port_used[p]) begin
        int difference;
        read_counters(p);
        difference = reference.compare_log(p, by_port[p], allowance[p], counters[p].issued - reference.known_issued[p]);
        if (with_counters) difference += reference.compare_counters(p, counters[p]);
        if (difference > 0) fail($sformatf("port %0d: %0d differences from the reference model", p, difference));
        $display("[tb_top] port %0d: issued %0d, %0d records read, %0d made, %0d dropped", p, counters[p].issued,
                 by_port[p].size(), records_made(p), counters[p].log_dropped);
      end
    endtask

    // records of one port must keep their order, so a slot left over from an older lap shows as a step back
    // in time. TIMEOUT carries its deadline and is left out.
    task check_port_order(log_record_t records[$], string where);
      longint latest[PORTS];
      int steps = 0;
      foreach (latest[p]) latest[p] = -1;
      foreach (records[r]) begin
        int p = int'(records[r].port);
        if (records[r].record_class inside {CLASS_MARK, CLASS_TIMEOUT}) continue;
        if (longint'(records[r].time_stamp) < latest[p]) begin
          if (steps < 8) $display("[tb_top] %s: record %0d of port %0d at %0d after one at %0d", where, r, p,
                                  records[r].time_stamp, latest[p]);
          steps++;
        end else begin
          latest[p] = longint'(records[r].time_stamp);
        end
      end
      if (steps > 0) fail($sformatf("%s: %0d records out of their port's order", where, steps));
    endtask

    task prepare_small_ring(string script, bit keep);
      load_scripts(script);
      foreach (port_used[p]) if (port_used[p]) configure_port(p);
      bring_links_up();
      set_ring_size(SMALL_RING_SHIFT);
      if (!ring_size_taken) return;
      write_register(REG_CONTROL, 32'h4);
      write_register(REG_LOG_CONTROL, keep ? 32'h15 : 32'h5);
      foreach (counters[p]) reference.clear_counters(p);
    endtask

    // Write acknowledgements of one ID are held 2 us past TIMEOUT, a request frame at a time, so they return
    // eight to a frame and each header gives TIMEOUT and LATE in the same cycle.
    localparam int HELD_FIRST = 32;
    localparam int HELD_COUNT = 32;

    task test_late_ack_pairs();
      longint stamps[$];
      int close_pairs = 0;
      int timeouts = 0, lates = 0;

      for (int t = HELD_FIRST; t < HELD_FIRST + HELD_COUNT; t++) engine[0].fault_on_tag(tag_t'(t), FAULT_LATE, 2000);
      run_traffic("late_ack_pairs", 3000 * MICROSECOND);
      finish_and_judge();

      foreach (ring[0][r]) begin
        if (ring[0][r].record_class == CLASS_TIMEOUT) timeouts++;
        if (ring[0][r].record_class == CLASS_LATE) begin
          lates++;
          stamps.push_back(longint'(ring[0][r].time_stamp));
        end
      end
      stamps.sort();
      for (int i = 1; i < stamps.size(); i++) if (stamps[i] - stamps[i - 1] <= 1) close_pairs++;
      $display("[tb_top] %0d TIMEOUT and %0d LATE in the ring, %0d LATE a cycle after another, LOG_DROPPED %0d",
               timeouts, lates, close_pairs, counters[0].log_dropped);
      if (counters[0].log_dropped != 0) fail($sformatf("port 0 dropped %0d records", counters[0].log_dropped));
      if (class_total(CLASS_TIMEOUT, 0) != HELD_COUNT || class_total(CLASS_LATE, 0) != HELD_COUNT)
        fail($sformatf("%0d TIMEOUT and %0d LATE counted for %0d held acknowledgements", class_total(CLASS_TIMEOUT, 0),
                       class_total(CLASS_LATE, 0), HELD_COUNT));
      if (timeouts != HELD_COUNT || lates != HELD_COUNT)
        fail($sformatf("%0d TIMEOUT and %0d LATE in the ring for %0d held acknowledgements", timeouts, lates, HELD_COUNT));
      if (close_pairs < HELD_COUNT / 2) fail("the late acknowledgements did not reach the scoreboard back to back");
    endtask

    // overwrite mode with nothing read: the ring keeps the last 2^k records written
    task test_ring_wrap_overwrite();
      logic [31:0] value, pointer, wraps, read_count;
      log_record_t records[$];
      longint written = 0, position, made = 0, dropped, overrun, allowance[PORTS];
      int shifts[4] = '{5, 30, 63, SMALL_RING_SHIFT};
      int stored[4] = '{10, 21, 21, SMALL_RING_SHIFT};

      // values outside 10 to 21 are stored at the nearer end
      foreach (shifts[i]) begin
        write_register(REG_LOG_RING_SIZE, 32'(shifts[i]));
        read_register(REG_LOG_RING_SIZE, value);
        if (value != 32'(stored[i])) fail($sformatf("REG_LOG_RING_SIZE reads %0d after a write of %0d", value, shifts[i]));
      end

      sample_shift = 3;
      prepare_small_ring("ring_wrap", 0);
      if (!ring_size_taken) return;
      fork
        start_ports();
        begin
          wait_traffic(20 * MICROSECOND);
          for (int p = 0; p < 2; p++) begin
            arm_fault(p, FAULT_DATA_CORRUPT, 40);
            arm_fault(p, FAULT_DUPLICATE, 10);
          end
        end
      join
      wait_ports_idle(3000 * MICROSECOND);
      drain();

      written_since_clear(written);
      read_register(REG_LOG_POINTER, pointer);
      read_register(REG_LOG_WRAPS, wraps);
      read_register(REG_LOG_READ, read_count);
      read_global_log(dropped, overrun);
      position = longint'(wraps) * SMALL_RING + longint'(pointer);
      $display("[tb_top] %0d records written, %0d wraps, pointer %0d, REG_LOG_READ %0d, REG_LOG_OVERRUN %0d",
               written, wraps, pointer, read_count, overrun);
      if (position != written) fail($sformatf("REG_LOG_WRAPS and REG_LOG_POINTER give %0d, REG_LOG_WRITTEN %0d",
                                              position, written));
      if (wraps < 3) fail($sformatf("the ring wrapped only %0d times", wraps));
      if (overrun != written - SMALL_RING)
        fail($sformatf("REG_LOG_OVERRUN %0d for %0d records written over unread ones", overrun, written - SMALL_RING));
      if (longint'(read_count) != (written - SMALL_RING) % WRITTEN_MODULO)
        fail($sformatf("REG_LOG_READ %0d, %0d wanted", read_count, written - SMALL_RING));

      // the newest ring, oldest record first
      ring_slots(written - SMALL_RING, SMALL_RING, SMALL_RING, records);
      check_port_order(records, "overwrite");
      foreach (allowance[p]) allowance[p] = overrun + dropped;
      judge_records(records, allowance);

      // the MARK of the clear is the only one, and it was written over
      foreach (port_used[p]) if (port_used[p]) begin
        made += records_made(p);
        dropped += counters[p].log_dropped;
      end
      if (made + 1 != written + dropped)
        fail($sformatf("%0d records made and one MARK, %0d written and %0d dropped", made, written, dropped));
    endtask

    // Keep mode with nothing read: trace stops at the reserve, errors fill it, and a full ring discards. Half
    // the ring is then declared read, and trace fills it up to the reserve again.
    task test_ring_wrap_keep();
      logic [31:0] value;
      log_record_t records[$];
      longint written = 0, made = 0, dropped, overrun, full_overrun, allowance[PORTS];
      longint errors_made = 0;
      int errors = 0;
      realtime limit;

      sample_shift = 3;
      prepare_small_ring("ring_wrap", 1);
      if (!ring_size_taken) return;
      start_ports();

      // trace alone stops with exactly the reserve free
      limit = $realtime + 400 * MICROSECOND;
      do begin
        wait_time(2 * MICROSECOND);
        written_since_clear(written);
      end while (written < SMALL_RING - SMALL_RESERVE && $realtime < limit);
      wait_time(10 * MICROSECOND);
      written_since_clear(written);
      $display("[tb_top] trace stopped after %0d records", written);
      if (written != SMALL_RING - SMALL_RESERVE)
        fail($sformatf("trace stopped after %0d records, %0d wanted", written, SMALL_RING - SMALL_RESERVE));

      // more errors than the reserve holds, and the reserve is read with the trace slots before it
      arm_fault(0, FAULT_DATA_CORRUPT, 2 * SMALL_RESERVE);
      arm_fault(1, FAULT_DATA_CORRUPT, SMALL_RESERVE);
      wait_time(20 * MICROSECOND);
      written_since_clear(written);
      read_register(REG_LOG_OVERRUN, value);
      full_overrun = value;
      if (written != SMALL_RING) fail($sformatf("%0d records written into a ring of %0d with errors waiting", written,
                                                SMALL_RING));
      ring_slots(SMALL_RING - 2 * SMALL_RESERVE, 2 * SMALL_RESERVE, SMALL_RING, records);
      foreach (records[r]) begin
        if (!(records[r].record_class inside {CLASS_TRACE, CLASS_MARK})) errors++;
        if ((r < SMALL_RESERVE) != (records[r].record_class == CLASS_TRACE))
          fail($sformatf("slot %0d holds class %0d", SMALL_RING - 2 * SMALL_RESERVE + r, records[r].record_class));
      end
      foreach (port_used[p]) if (port_used[p]) begin
        read_counters(p);
        errors_made += error_records(p);
      end
      $display("[tb_top] full ring: %0d error records made, %0d in the reserve, REG_LOG_OVERRUN %0d", errors_made,
               errors, full_overrun);
      if (errors != SMALL_RESERVE || errors_made < 3 * SMALL_RESERVE)
        fail($sformatf("%0d of %0d error records in the reserve of %0d slots", errors, errors_made, SMALL_RESERVE));
      if (full_overrun < errors_made - SMALL_RESERVE)
        fail($sformatf("REG_LOG_OVERRUN %0d with %0d error records discarded", full_overrun, errors_made - SMALL_RESERVE));
      check_port_order(records, "keep, full");

      // half the ring read, then trace runs up to the reserve again
      write_register(REG_LOG_READ, SMALL_RING / 2);
      read_register(REG_LOG_READ, value);
      if (value != SMALL_RING / 2) fail($sformatf("REG_LOG_READ reads %0d after a write of %0d", value, SMALL_RING / 2));
      wait_ports_idle(3000 * MICROSECOND);
      drain();
      written_since_clear(written);
      read_global_log(dropped, overrun);
      $display("[tb_top] %0d records written at the end, REG_LOG_OVERRUN %0d", written, overrun);
      if (written != SMALL_RING / 2 + SMALL_RING - SMALL_RESERVE)
        fail($sformatf("%0d records written after half the ring was read, %0d wanted", written,
                       SMALL_RING / 2 + SMALL_RING - SMALL_RESERVE));
      ring_slots(SMALL_RING, SMALL_RING / 2 - SMALL_RESERVE, SMALL_RING, records);
      foreach (records[r]) if (records[r].record_class != CLASS_TRACE)
        fail($sformatf("slot %0d holds class %0d after the errors ended", r, records[r].record_class));
      check_port_order(records, "keep, second fill");
      foreach (allowance[p]) allowance[p] = 1 << 30;
      judge_records(records, allowance, 0);

      // every record made is written, dropped or discarded
      foreach (port_used[p]) if (port_used[p]) begin
        read_counters(p);
        made += records_made(p);
        dropped += counters[p].log_dropped;
      end
      if (made + 1 != written + dropped + overrun)
        fail($sformatf("%0d records made and one MARK, %0d written, %0d dropped and %0d discarded", made, written,
                       dropped, overrun));
    endtask

    // The host follows the merge across several wraps. It reads REG_LOG_WRITTEN, REG_LOG_POINTER and then the
    // latched REG_LOG_WRAPS, reads what is new and hands back its count. The log runs at 22 MB/s, which the
    // host keeps up with. A host a whole ring behind can keep a record that is overwritten between its
    // REG_LOG_READ read and its write, and that record is then counted in REG_LOG_OVERRUN as well.
    task test_ring_wrap_poll();
      logic [31:0] value, pointer, wraps;
      log_record_t kept[$], records[$];
      longint written = 0, position, last_position = 0, read_count = 0, card_read, dropped, overrun;
      longint made = 0, allowance[PORTS], polls = 0, ahead = 0, skipped = 0;
      bit traffic = 1;

      sample_shift = 5;
      prepare_small_ring("ring_wrap_poll", 0);
      if (!ring_size_taken) return;
      fork
        begin
          start_ports();
          fork
            begin
              wait_traffic(30 * MICROSECOND);
              for (int p = 0; p < 2; p++) arm_fault(p, FAULT_DATA_CORRUPT, 40);
            end
          join_none
          wait_ports_idle(5000 * MICROSECOND);
          wait_time(real'(timeout_cycles + quarantine_cycles) * CORE_PERIOD + 30 * MICROSECOND);
          traffic = 0;
        end
        begin
          wait_traffic(1 * MICROSECOND);
          while ((traffic || read_count < written) && errors < 20) begin
            int count;
            written_since_clear(written);
            read_register(REG_LOG_POINTER, pointer);
            read_register(REG_LOG_WRAPS, wraps);
            polls++;
            position = longint'(wraps) * SMALL_RING + longint'(pointer);

            // the position is read after the count, so it may be a few records ahead but never a lap
            if (position < written || position - written > SMALL_RING / 4 || position < last_position) begin
              if (ahead < 8) $display("[tb_top] position %0d (wraps %0d, pointer %0d) after a count of %0d", position,
                                      wraps, pointer, written);
              ahead++;
            end
            last_position = position;

            read_register(REG_LOG_READ, value);
            card_read = read_count + (longint'(value[21:0]) - read_count % WRITTEN_MODULO + WRITTEN_MODULO) % WRITTEN_MODULO;
            if (card_read > read_count) begin
              if ($test$plusargs("show_skips")) $display("[tb_top] %0d records written over before the read at %0d",
                                                         card_read - read_count, read_count);
              skipped += card_read - read_count;
              read_count = card_read;
            end
            count = int'(written - read_count);
            if (count > 128) count = 128;
            if (count > 0) begin
              ring_slots(read_count, count, SMALL_RING, records);

              // records below REG_LOG_READ were written over while the packet ran
              read_register(REG_LOG_READ, value);
              card_read = read_count + (longint'(value[21:0]) - read_count % WRITTEN_MODULO + WRITTEN_MODULO) % WRITTEN_MODULO;
              foreach (records[r]) if (read_count + r >= card_read) kept.push_back(records[r]);
              if (card_read > read_count && $test$plusargs("show_skips"))
                $display("[tb_top] %0d of %0d records written over while read at %0d", card_read - read_count, count,
                         read_count);
              skipped += card_read - read_count;
              read_count = card_read > read_count + count ? card_read : read_count + count;
              write_register(REG_LOG_READ, 32'(read_count % WRITTEN_MODULO));
            end else begin
              wait_time(2 * MICROSECOND);
            end
          end
        end
      join

      read_global_log(dropped, overrun);
      $display("[tb_top] %0d polls, %0d records written, %0d wraps, %0d read, %0d written over, REG_LOG_OVERRUN %0d",
               polls, written, written / SMALL_RING, kept.size(), skipped, overrun);
      if (ahead > 0) fail($sformatf("%0d polls gave an inconsistent ring position", ahead));
      if (written / SMALL_RING < 2) fail("the ring wrapped fewer than twice");
      if (longint'(kept.size()) + overrun != written)
        fail($sformatf("%0d records read and %0d overrun for %0d written", kept.size(), overrun, written));
      check_port_order(kept, "poll");
      foreach (allowance[p]) allowance[p] = overrun + dropped;
      judge_records(kept, allowance);
      foreach (port_used[p]) if (port_used[p]) begin
        made += records_made(p);
        dropped += counters[p].log_dropped;
      end
      if (made + 1 != written + dropped)
        fail($sformatf("%0d records made and one MARK, %0d written and %0d dropped", made, written, dropped));
    endtask

    // A log clear while every port's record fifo is full. Records made before the clear belong to the old log,
    // so none may reach the new ring. The statistics are cleared just before the log, and the records made
    // between the two writes may have gone to either log.
    task test_log_clear_mid_traffic();
      log_record_t records[$];
      logic [31:0] pointer, value;
      longint mark_stamp = -1, dropped, overrun, allowance[PORTS];
      int marks_seen = 0, older = 0;

      trace_enable = 0;
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.5);
      fork
        run_traffic("log_clear_mid_traffic", 3000 * MICROSECOND);
        begin
          wait_traffic(150 * MICROSECOND);
          foreach (counters[p]) reference.clear_counters(p);
          // the card judges a completion up to 2 us after the reference saw it at the pins
          #(2 * MICROSECOND);
          write_register(REG_CONTROL, 32'h4);
          write_register(REG_LOG_CONTROL, 32'h5);
        end
      join
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.0);
      drain();

      read_register(REG_LOG_POINTER, pointer);
      ring_slots(0, int'(pointer), 1 << 21, records);
      foreach (records[r]) if (records[r].record_class == CLASS_MARK) begin
        marks_seen++;
        if (records[r].detail_a == 3 && mark_stamp < 0) mark_stamp = longint'(records[r].time_stamp);
      end
      if (marks_seen != 1 || mark_stamp < 0 || records[0].record_class != CLASS_MARK)
        fail($sformatf("%0d MARKs in the new ring, the clear's MARK not first", marks_seen));
      foreach (records[r])
        if (records[r].record_class != CLASS_MARK && longint'(records[r].time_stamp) < mark_stamp) begin
          if (older < 8) $display("[tb_top] slot %0d: %s, clear MARK at %0d", r, reference.record_text(records[r]),
                                  mark_stamp);
          older++;
        end
      $display("[tb_top] clear MARK at cycle %0d, %0d records in the new ring, %0d older than the MARK", mark_stamp,
               records.size(), older);
      if (older > 0) fail($sformatf("%0d records of the old log in the new ring", older));

      // made since the statistics clear, less those of the old log, against the ring and the drop counts
      read_global_log(dropped, overrun);
      foreach (allowance[p]) allowance[p] = 1 << 30;
      judge_records(records, allowance, 0);
      foreach (port_used[p]) if (port_used[p]) begin
        longint made = records_made(p), in_ring = 0, before_mark = 0;
        foreach (records[r]) if (records[r].record_class != CLASS_MARK && records[r].port == p) in_ring++;
        foreach (reference.predicted[p][i])
          if (longint'(reference.predicted[p][i].event_value.time_stamp) <= mark_stamp + judge_settings.time_tolerance)
            before_mark++;
        $display("[tb_top] port %0d: %0d made, %0d in the ring, %0d dropped, %0d made around the clear", p, made,
                 in_ring, counters[p].log_dropped, before_mark);
        if (made < in_ring + counters[p].log_dropped || made > in_ring + counters[p].log_dropped + before_mark)
          fail($sformatf("port %0d: %0d made, %0d in the ring and %0d dropped, with %0d made around the clear", p,
                         made, in_ring, counters[p].log_dropped, before_mark));
      end
      if (dropped != 0 || overrun != 0) fail($sformatf("REG_LOG_DROPPED %0d and REG_LOG_OVERRUN %0d", dropped, overrun));
    endtask

    task memory_bytes(output longint bytes);
      logic [31:0] value;
      bytes = 0;
      for (int k = 0; k < 6; k++) begin
        read_register(REG_MEM_BYTES + 16'(4 * k), value);
        bytes += longint'(value);
      end
    endtask

    // The whole ring since the clear, read once, with each port's records handed to the reference
    task judge_whole_ring(output log_record_t records[$], output longint dropped, output longint overrun);
      logic [31:0] pointer, wraps;
      longint allowance[PORTS], written = 0;
      drain();
      written_since_clear(written);
      read_register(REG_LOG_POINTER, pointer);
      read_register(REG_LOG_WRAPS, wraps);
      if (wraps != 0) fail($sformatf("log ring wrapped %0d times in a short test", wraps));
      if (written != longint'(pointer))
        fail($sformatf("REG_LOG_WRITTEN reads %0d with REG_LOG_POINTER at %0d", written, pointer));
      ring_slots(0, int'(pointer), 1 << 21, records);
      read_global_log(dropped, overrun);
      foreach (port_used[p]) if (port_used[p]) begin
        logic [31:0] value;
        read_register(port_register(p, PORT_LOG_DROPPED), value);
        allowance[p] = longint'(value) + dropped;
      end
      judge_records(records, allowance);
      check_soc_models();
    endtask

    function int port_records(log_record_t records[$], int port, int first = 0, int last = -1);
      int count = 0;
      if (last < 0) last = records.size();
      for (int r = first; r < last; r++) if (records[r].record_class != CLASS_MARK && records[r].port == port) count++;
      return count;
    endfunction

    // Every read of a storming port has a one-in-two chance of a corrupted word, about 11 M errors/s. Clean
    // ports carry trace and a few errors. The window opens once the storming ports' fifos are full.
    task test_storm(bit storming[PORTS]);
      logic [31:0] value;
      log_record_t records[$];
      longint first = 0, last = 0, bytes_first, bytes_last, dropped, overrun;
      realtime opened, closed;
      real seconds, traffic_rate;

      use_full_outstanding();
      sample_shift = 6;
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, storming[p] ? 0.5 : 0.002);
      fork
        run_traffic("storm", 3000 * MICROSECOND);
        begin
          wait_traffic(80 * MICROSECOND);
          memory_bytes(bytes_first);
          opened = $realtime;
          read_register(REG_LOG_POINTER, value);
          first = value;
          wait_time(100 * MICROSECOND);
          read_register(REG_LOG_POINTER, value);
          last = value;
          closed = $realtime;
          memory_bytes(bytes_last);
        end
      join
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.0);
      judge_whole_ring(records, dropped, overrun);

      seconds = (closed - opened) / 1.0e12;
      traffic_rate = real'(bytes_last - bytes_first) / seconds;
      $display("[tb_top] window of %0.1f us, %0d records, SDRAM %0.1f MB/s against %0.0f MB/s", seconds * 1.0e6,
               last - first, traffic_rate / 1.0e6, MEMORY_BUDGET / 1.0e6);
      if (traffic_rate > MEMORY_BUDGET) fail("SDRAM traffic above the budget");
      if (last - first < 100) fail("too few records written in the window to measure a rate");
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
        if (storming[p] && counters[p].log_dropped == 0) fail($sformatf("the storm on port %0d never reached the cap", p));
        if (!storming[p] && counters[p].log_dropped != 0)
          fail($sformatf("clean port %0d dropped %0d records", p, counters[p].log_dropped));
      end
    endtask

    // A host trigger in a storm on all four ports. Each port's fifo is full, so four-record commands let the
    // merge take POST_COUNT records at the four caps together, about twice what single records allow.
    localparam int STORM_POST_COUNT = 2000;

    task test_trigger_post_storm();
      logic [31:0] value;
      log_record_t records[$];
      realtime fired, frozen_at;
      longint dropped, overrun;
      int mark_index;
      real rate;

      sample_shift = 6;
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.5);
      fork
        run_traffic("trigger_post_storm", 3000 * MICROSECOND);
        begin
          wait_traffic(80 * MICROSECOND);
          write_register(REG_LOG_POST_COUNT, STORM_POST_COUNT);
          write_register(REG_LOG_CONTROL, 32'h3);
          write_register(REG_LOG_CONTROL, 32'hB);
          fired = $realtime;
          do read_register(REG_STATUS, value);
          while (!value[21] && $realtime < fired + 1000 * MICROSECOND);
          frozen_at = $realtime;
          if (!value[21]) fail("the ring never froze");
        end
      join
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.0);
      judge_whole_ring(records, dropped, overrun);

      rate = real'(STORM_POST_COUNT) / ((frozen_at - fired) / 1.0e12);
      $display("[tb_top] %0d records after the trigger in %0.1f us, %0.2f M records/s against %0.2f M/s for the four caps",
               STORM_POST_COUNT, (frozen_at - fired) / MICROSECOND, rate / 1.0e6, 4.0 * PORT_LOG_CAP / 1.0e6);
      if (rate < 0.9 * 4.0 * PORT_LOG_CAP) fail("records after the trigger went slower than four caps allow");

      read_register(REG_LOG_TRIGGER, value);
      mark_index = int'(value[31:11]);
      if (mark_index >= records.size() || records[mark_index].record_class != CLASS_MARK ||
          records[mark_index].detail_a != 2 || records[mark_index].detail_b != 4)
        fail($sformatf("no host trigger MARK at slot %0d", mark_index));
      if (records.size() - mark_index - 1 != STORM_POST_COUNT)
        fail($sformatf("%0d records after the trigger MARK, POST_COUNT is %0d", records.size() - mark_index - 1,
                       STORM_POST_COUNT));
      for (int r = mark_index + 1; r < records.size(); r++)
        if (records[r].record_class == CLASS_MARK) fail($sformatf("MARK at slot %0d after the trigger", r));
      if (dropped != 0 || overrun != 0) fail($sformatf("REG_LOG_DROPPED %0d and REG_LOG_OVERRUN %0d", dropped, overrun));
      foreach (port_used[p]) if (port_used[p]) begin
        $display("[tb_top] port %0d: %0d records after the trigger MARK, %0d dropped", p,
                 port_records(records, p, mark_index + 1), counters[p].log_dropped);
        if (records_made(p) != longint'(port_records(records, p)) + counters[p].log_dropped)
          fail($sformatf("port %0d: %0d made, %0d in the ring and %0d dropped", p, records_made(p),
                         port_records(records, p), counters[p].log_dropped));
      end
    endtask
