    task run_trace_trigger_test(string name, output bit found);
      found = 1;
      case (name)
        "trace_start_while_running": test_trace_start_while_running();
        "trigger_record_post_zero":  test_trigger_record(0, 0);
        "trigger_record_post_count": test_trigger_record(3, 1);
        "trigger_two_ports":         test_trigger_two_ports();
        default: found = 0;
      endcase
    endtask

    function string number_list(int numbers[$], int shown = 4);
      string text = "";
      foreach (numbers[i]) begin
        if (i == shown) return $sformatf("%s and %0d more", text, numbers.size() - shown);
        text = i == 0 ? $sformatf("%0d", numbers[i]) : $sformatf("%s, %0d", text, numbers[i]);
      end
      return numbers.size() == 0 ? "none" : text;
    endfunction

    function int trace_candidates_made(int port);
      int count = 0;
      foreach (reference.predicted[port][i])
        if (reference.predicted[port][i].event_value.record_class == CLASS_TRACE) count++;
      return count;
    endfunction

    // The reference runs at SAMPLE_SHIFT 0, so its TRACE predictions since the last statistics clear are
    // every candidate of the run in the scoreboard's order, and the one that a ring record matches gives
    // that record's candidate number.
    task check_sampled_candidates(string where, int port, int shift, log_record_t records[$]);
      expected_record candidates[$];
      int by_tag[TAGS][$], seen[$], stray[$], missing[$], unknown = 0;
      bit taken[int];
      longint made;

      reference.settle(port);
      foreach (reference.predicted[port][i])
        if (reference.predicted[port][i].event_value.record_class == CLASS_TRACE)
          candidates.push_back(reference.predicted[port][i]);
      foreach (candidates[n]) by_tag[int'(candidates[n].event_value.tag)].push_back(n);

      // candidate of each TRACE record in the ring
      foreach (records[r]) begin
        int number = -1;
        if (records[r].record_class != CLASS_TRACE || int'(records[r].port) != port) continue;
        foreach (by_tag[int'(records[r].tag)][k]) begin
          int n = by_tag[int'(records[r].tag)][k];
          if (!taken.exists(n) && reference.record_matches(candidates[n], records[r])) begin
            number = n;
            break;
          end
        end
        if (number < 0) begin
          if (unknown < 4)
            $display("[tb_top] %s: TRACE record of no candidate: %s", where, reference.record_text(records[r]));
          unknown++;
          continue;
        end
        taken[number] = 1;
        seen.push_back(number);
        if (number % (1 << shift) != 0) stray.push_back(number);
      end
      for (int n = 0; n < candidates.size(); n += 1 << shift) if (!taken.exists(n)) missing.push_back(n);

      made = counters[port].class_count[CLASS_TRACE];
      $display("[tb_top] %s: port %0d, %0d candidates, %0d TRACE records in the ring, of candidates %s", where, port,
               candidates.size(), seen.size(), number_list(seen, 40));
      if (made != candidates.size())
        fail($sformatf("%s: port %0d counts %0d TRACE candidates, the reference %0d", where, port, made,
                       candidates.size()));
      if (unknown > 0) fail($sformatf("%s: %0d TRACE records match no candidate of the run", where, unknown));
      if (stray.size() > 0 || missing.size() > 0)
        fail($sformatf("%s: port %0d wrote TRACE records of candidates %s, which are not 0 mod %0d, and not those of candidates %s",
                       where, port, number_list(stray), 1 << shift, number_list(missing)));
    endtask

    // A start written 25 us into a run is ignored, so the sampling count runs on. A start once the run has
    // ended begins a new run, whose count starts again at 0.
    localparam int TRACE_SHIFT = 3;

    task test_trace_start_while_running();
      log_record_t records[$];
      logic [31:0] value, pointer;
      int at_write;

      sample_shift = 0;
      if (!reference.exact()) begin
        fail("candidate numbers need the reference fed from the card monitor");
        return;
      end
      load_scripts("trace_start_while_running");
      configure_port(0);
      write_register(port_register(0, PORT_SAMPLE_SHIFT), TRACE_SHIFT);
      bring_links_up();
      clear_statistics_and_log();
      start_ports();

      wait_time(25 * MICROSECOND - ($realtime - run_started));
      write_register(port_register(0, PORT_CONTROL), control_bits(1, 0));
      reference.catch_up(0);
      at_write = trace_candidates_made(0);
      read_register(port_register(0, PORT_STATUS), value);
      $display("[tb_top] start written at %0.1f us into the run, near candidate %0d, status %08h",
               ($realtime - run_started) / MICROSECOND, at_write, value);
      if (!value[1]) fail($sformatf("port 0 not running after the start written in its run, status %08h", value));

      wait_ports_idle(1000 * MICROSECOND);
      settle_log();
      read_counters(0);
      read_register(port_register(0, PORT_STATUS), value);
      if (!value[2] || value[3]) fail($sformatf("the run did not end at its END, status %08h", value));
      if (counters[0].issued != 1550)
        fail($sformatf("port 0 issued %0d requests, 1,550 in the one run", counters[0].issued));
      if (counters[0].log_dropped != 0) fail($sformatf("port 0 dropped %0d records", counters[0].log_dropped));
      read_ring_in_order(records, pointer);
      check_sampled_candidates("start written in the run", 0, TRACE_SHIFT, records);

      // a start after the run ended counts from 0 again
      clear_statistics_and_log();
      start_ports();
      wait_ports_idle(1000 * MICROSECOND);
      settle_log();
      read_counters(0);
      if (counters[0].log_dropped != 0) fail($sformatf("port 0 dropped %0d records in the second run",
                                                       counters[0].log_dropped));
      read_ring_in_order(records, pointer);
      check_sampled_candidates("second run", 0, TRACE_SHIFT, records);
    endtask

    // The first BAD_STATUS of port 0 fires the trigger. The ring must then hold that record, the trigger
    // MARK right after it and POST_COUNT more records. A second BAD_STATUS, made once the ring is frozen,
    // must be dropped and counted. With other traffic, port 1 traces every candidate and so gives records of
    // another port around the MARK.
    task test_trigger_record(int post_count, bit other_traffic);
      log_record_t records[$];
      logic [31:0] value, pointer;
      realtime limit;
      int shifts[PORTS] = '{31, 0, 31, 31};
      int mark_index = -1, in_ring[PORTS], bad_status[PORTS];

      load_scripts(other_traffic ? "trigger_record_traffic" : "trigger_record");
      foreach (port_used[p]) if (port_used[p]) begin
        configure_port(p);
        write_register(port_register(p, PORT_SAMPLE_SHIFT), 32'(shifts[p]));
      end
      bring_links_up();
      clear_statistics_and_log();
      write_register(REG_LOG_POST_COUNT, 32'(post_count));
      write_register(port_register(0, PORT_TRIGGER_MASK), 32'(1) << CLASS_BAD_STATUS);
      write_register(REG_LOG_CONTROL, 32'h3);
      start_ports();

      // bad status on one of the 5th to 30th requests
      limit = $realtime + 20 * MICROSECOND;
      while (engine[0].statistics.requests < 5 && $realtime < limit) #(10_000);
      arm_fault(0, FAULT_BAD_STATUS);

      // a second one once the ring is frozen
      limit = $realtime + 40 * MICROSECOND;
      do read_register(REG_LOG_TRIGGER, value); while (!value[2] && $realtime < limit);
      if (!value[2]) begin
        fail($sformatf("the ring did not freeze, REG_LOG_TRIGGER %08h", value));
        return;
      end
      arm_fault(0, FAULT_BAD_STATUS);

      wait_ports_idle(1000 * MICROSECOND);
      settle_log();
      if (engine[0].statistics.injected[FAULT_BAD_STATUS] != 2)
        fail($sformatf("the soc sent %0d bad statuses, 2 wanted", engine[0].statistics.injected[FAULT_BAD_STATUS]));

      read_ring_in_order(records, pointer);
      foreach (in_ring[p]) begin
        in_ring[p] = 0;
        bad_status[p] = 0;
      end
      foreach (records[r]) begin
        if (records[r].record_class == CLASS_MARK) begin
          if (records[r].detail_a != 2) continue;
          if (mark_index >= 0) fail($sformatf("second trigger MARK at ring slot %0d", r));
          else mark_index = r;
        end else begin
          in_ring[records[r].port]++;
          if (records[r].record_class == CLASS_BAD_STATUS) begin
            bad_status[records[r].port]++;
            $display("[tb_top] BAD_STATUS of port %0d at ring slot %0d", records[r].port, r);
          end
        end
      end
      if (mark_index < 0) begin
        fail("no trigger MARK in the ring");
        return;
      end
      $display("[tb_top] %0d ring slots, trigger MARK at slot %0d names port %0d, %0d records after it", records.size(),
               mark_index, records[mark_index].detail_b, records.size() - mark_index - 1);

      // triggering record, MARK, POST_COUNT records
      if (records[mark_index].detail_b != 0)
        fail($sformatf("the trigger MARK names port %0d, port 0 wanted", records[mark_index].detail_b));
      if (mark_index == 0 || records[mark_index - 1].record_class != CLASS_BAD_STATUS ||
          records[mark_index - 1].port != 0)
        fail($sformatf("ring slot %0d before the trigger MARK holds %s, the BAD_STATUS of port 0 that fired it wanted",
                       mark_index - 1, mark_index == 0 ? "nothing" : reference.record_text(records[mark_index - 1])));
      if (bad_status[0] != 1)
        fail($sformatf("%0d BAD_STATUS records of port 0 in the ring, the triggering one alone wanted", bad_status[0]));
      if (records.size() - mark_index - 1 != post_count)
        fail($sformatf("%0d records after the trigger MARK, POST_COUNT is %0d", records.size() - mark_index - 1,
                       post_count));

      // every record is in the ring or dropped, and port 0 drops only the one made after the freeze
      foreach (port_used[p]) if (port_used[p]) begin
        longint made = 0;
        read_counters(p);
        for (int c = 0; c < 16; c++) if (c != CLASS_MARK && c != CLASS_TRACE) made += counters[p].class_count[c];
        if (shifts[p] == 0) made += counters[p].class_count[CLASS_TRACE];
        $display("[tb_top] port %0d: %0d records made, %0d in the ring, PORT_LOG_DROPPED %0d", p, made, in_ring[p],
                 counters[p].log_dropped);
        if (made != in_ring[p] + counters[p].log_dropped)
          fail($sformatf("port %0d made %0d records, %0d are in the ring and %0d dropped", p, made, in_ring[p],
                         counters[p].log_dropped));
      end
      if (counters[0].class_count[CLASS_BAD_STATUS] != 2)
        fail($sformatf("port 0 counts %0d BAD_STATUS, 2 sent", counters[0].class_count[CLASS_BAD_STATUS]));
      if (counters[0].log_dropped != 1)
        fail($sformatf("port 0 PORT_LOG_DROPPED %0d, 1 wanted for the BAD_STATUS made while frozen",
                       counters[0].log_dropped));

      // register, status and pin
      read_register(REG_LOG_TRIGGER, value);
      $display("[tb_top] REG_LOG_TRIGGER %08h", value);
      if (!value[1] || !value[2] || value[3] || value[5:4] != 2'd0 || value[31:11] != 21'(mark_index))
        fail($sformatf("REG_LOG_TRIGGER %08h, wanted triggered, frozen, port 0 and MARK slot %0d", value, mark_index));
      read_register(REG_STATUS, value);
      if (!value[21]) fail("REG_STATUS does not show the log frozen");
      if (!trigger_out_level) fail("trigger_out low after the trigger");
    endtask

    // time stamp of the reference's first BAD_STATUS of a port, or -1
    function longint predicted_bad_status(int port);
      reference.settle(port);
      foreach (reference.predicted[port][i])
        if (reference.predicted[port][i].event_value.record_class == CLASS_BAD_STATUS)
          return longint'(reference.predicted[port][i].event_value.time_stamp);
      return -1;
    endfunction

    // Ports 0 and 1 each send one read, whose completion the soc holds and answers with a bad status. The
    // two holds are let go together, and the release of port 1 is moved by the difference of the time stamps
    // until both BAD_STATUS records are made in one core cycle. With POST_COUNT 0 the ring must then end on
    // both records and the trigger MARK of port 0.
    localparam int TWO_PORT_ATTEMPTS = 12;

    task test_trigger_two_ports();
      log_record_t records[$];
      logic [31:0] value, pointer;
      realtime offset = 0, limit;
      longint stamps[2];
      int attempt, mark_index = -1, triggering[$];

      sample_shift = 31;
      if (!reference.exact()) begin
        fail("the cycle of each BAD_STATUS needs the reference fed from the card monitor");
        return;
      end
      foreach (soc_settings[p]) soc_settings[p].read_latency_ns = 300;
      load_scripts("trigger_two_ports");
      for (int p = 0; p < 2; p++) configure_port(p);
      bring_links_up();

      for (attempt = 1; attempt <= TWO_PORT_ATTEMPTS; attempt++) begin
        clear_statistics_and_log();
        write_register(REG_LOG_POST_COUNT, 32'h0);
        for (int p = 0; p < 2; p++) begin
          write_register(port_register(p, PORT_TRIGGER_MASK), 32'(1) << CLASS_BAD_STATUS);
          engine[p].completion_hold = 1;
          arm_fault(p, FAULT_BAD_STATUS);
        end
        write_register(REG_LOG_CONTROL, 32'h3);
        start_ports();
        limit = $realtime + 30 * MICROSECOND;
        while ((engine[0].outstanding.num() == 0 || engine[1].outstanding.num() == 0) && $realtime < limit)
          wait_time(0.5 * MICROSECOND);
        wait_time(1 * MICROSECOND);
        if (engine[0].outstanding.num() != 1 || engine[1].outstanding.num() != 1) begin
          fail($sformatf("attempt %0d: %0d and %0d reads held in the soc, one each wanted", attempt,
                         engine[0].outstanding.num(), engine[1].outstanding.num()));
          return;
        end

        // release, port 1 moved by the offset
        fork
          begin
            if (offset < 0) wait_time(-offset);
            engine[0].release_completions(longint'($time));
          end
          begin
            if (offset > 0) wait_time(offset);
            engine[1].release_completions(longint'($time));
          end
        join
        wait_ports_idle(100 * MICROSECOND);
        wait_time(5 * MICROSECOND);
        if (engine[0].statistics.injected[FAULT_BAD_STATUS] != attempt ||
            engine[1].statistics.injected[FAULT_BAD_STATUS] != attempt) begin
          fail($sformatf("attempt %0d: the bad statuses were not sent", attempt));
          return;
        end
        for (int p = 0; p < 2; p++) stamps[p] = predicted_bad_status(p);
        $display("[tb_top] attempt %0d, port 1 released %0.1f ns after port 0: BAD_STATUS made at cycles %0d and %0d",
                 attempt, offset / 1000.0, stamps[0], stamps[1]);
        if (stamps[0] < 0 || stamps[1] < 0) begin
          fail($sformatf("attempt %0d: the reference made no BAD_STATUS", attempt));
          return;
        end
        if (stamps[0] == stamps[1]) break;
        offset -= real'(stamps[1] - stamps[0]) * CORE_PERIOD;
        if (offset > 1 * MICROSECOND || offset < -1 * MICROSECOND) offset = 0;
      end
      if (attempt > TWO_PORT_ATTEMPTS) begin
        fail($sformatf("the two BAD_STATUS records were never made in one core cycle in %0d attempts",
                       TWO_PORT_ATTEMPTS));
        return;
      end

      // both triggering records, then the MARK of port 0 and nothing more
      read_ring_in_order(records, pointer);
      foreach (records[r]) begin
        if (records[r].record_class == CLASS_MARK && records[r].detail_a == 2) mark_index = r;
        $display("[tb_top] ring slot %0d: %s", r, reference.record_text(records[r]));
      end
      if (mark_index < 0) begin
        fail("no trigger MARK in the ring");
        return;
      end
      if (records[mark_index].detail_b != 0)
        fail($sformatf("the trigger MARK names port %0d, port 0 wanted", records[mark_index].detail_b));
      for (int r = mark_index - 2; r < mark_index; r++)
        if (r >= 0 && records[r].record_class == CLASS_BAD_STATUS) triggering.push_back(int'(records[r].port));
      triggering.sort();
      if (triggering.size() != 2 || triggering[0] != 0 || triggering[1] != 1)
        fail($sformatf("the two slots before the trigger MARK at slot %0d hold BAD_STATUS of ports %s, those of ports 0 and 1 wanted",
                       mark_index, number_list(triggering)));
      if (records.size() - mark_index - 1 != 0)
        fail($sformatf("%0d records after the trigger MARK, POST_COUNT is 0", records.size() - mark_index - 1));
      for (int p = 0; p < 2; p++) begin
        read_register(port_register(p, PORT_LOG_DROPPED), value);
        if (value != 0) fail($sformatf("port %0d PORT_LOG_DROPPED %0d, its BAD_STATUS must be written", p, value));
      end
      read_register(REG_LOG_TRIGGER, value);
      $display("[tb_top] REG_LOG_TRIGGER %08h", value);
      if (!value[1] || !value[2] || value[3] || value[5:4] != 2'd0 || value[31:11] != 21'(mark_index))
        fail($sformatf("REG_LOG_TRIGGER %08h, wanted triggered, frozen, port 0 and MARK slot %0d", value, mark_index));
    endtask
