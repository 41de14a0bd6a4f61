    task run_trace_trigger_test(string name, output bit found);
      found = 1;
      case (name)
        "trace_start_while_running": test_trace_start_while_running();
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
