    task run_full_test(string name, output bit found);
      found = 1;
      case (name)
        "detection":          test_detection();
        "false_flags":        test_false_flags();
        "memory_budget":      test_memory_budget();
        "memory_worst":       test_memory_worst();
        "detection_short":    begin length_scale = 4; test_detection(); end
        "detection_retrains": begin length_scale = 4; full_length = 0; clock_loss_rate = 10.0; test_detection(); end
        "false_flags_short":  begin length_scale = 2; test_false_flags(); end
        "memory_worst_short": begin length_scale = 2; test_memory_worst(); end
        "long_round_trip_128": test_long_round_trip(128);
        "long_round_trip_160": test_long_round_trip(160);
        default:
          if (shard > 0) test_false_flags();
          else found = 0;
      endcase
    endtask

    function string padded(string text, int width);
      while (text.len() < width) text = {text, " "};
      return text;
    endfunction

    // score every port, then count by fault kind
    task score_faults(bit every_kind, output longint found, output longint missed, output longint hidden,
                      output longint false_flags, output longint clean);
      longint injected[FAULT_KINDS], reported[FAULT_KINDS], unreported[FAULT_KINDS], retired[FAULT_KINDS];
      longint made = 0, listed = 0;
      found = 0;
      missed = 0;
      hidden = 0;
      false_flags = 0;
      clean = 0;
      foreach (port_used[p]) if (port_used[p]) begin
        reference.foreseen_retrains[p] = engine[p].statistics.predicted_retrains;
        reference.score(p, counters[p], found, missed, false_flags);
        clean += reference.clean_completions[p];
      end

      for (int k = 0; k < FAULT_KINDS; k++) begin
        injected[k] = 0;
        reported[k] = 0;
        unreported[k] = 0;
        retired[k] = 0;
      end
      foreach (reference.faults[f]) begin
        fault_entry x = reference.faults[f];
        if (!port_used[x.port] || x.void_by_reset) continue;
        listed++;
        injected[x.fault]++;
        if (x.hidden) retired[x.fault]++;
        else if (x.found) reported[x.fault]++;
        else unreported[x.fault]++;
      end
      foreach (port_used[p]) if (port_used[p])
        foreach (engine[p].statistics.injected[k]) made += engine[p].statistics.injected[k];
      if (made != listed) fail($sformatf("soc models injected %0d faults, the reference listed %0d", made, listed));

      $display("[tb_top] %s %9s %9s %9s %9s %9s", padded("fault", 28), "injected", "reported", "missed", "retrain",
               "score %");
      for (int k = 0; k < FAULT_KINDS; k++) begin
        fault_t kind = fault_t'(k);
        longint judged = reported[k] + unreported[k];
        $display("[tb_top] %s %9d %9d %9d %9d %9.3f", padded(kind.name(), 28), injected[k], reported[k], unreported[k],
                 retired[k], judged > 0 ? 100.0 * real'(reported[k]) / real'(judged) : 0.0);
      end
      foreach (retired[k]) hidden += retired[k];
      $display("[tb_top] %0d faults hidden by a retrain that retired their request first", hidden);
      if (every_kind)
        for (int k = 0; k < FAULT_KINDS; k++) if (injected[k] == 0) begin
          fault_t kind = fault_t'(k);
          fail($sformatf("no %s injected", kind.name()));
        end
    endtask

    real clock_loss_rate = 1.0;

    // Clock losses are drawn at one per millisecond of link-up time so that even the short run has one.
    // The timeout is raised because 64-byte reads at 128 outstanding queue for up to 40 us on the completion
    // link, and clean completions must stay inside the guard band.
    task test_detection();
      longint found, missed, hidden, false_flags, clean;
      real rate;
      use_full_outstanding();
      timeout_cycles = 3750;
      foreach (soc_settings[p]) begin
        soc_settings[p].timeout_ns = timeout_cycles * 40 / 3;
        soc_settings[p].set_all_rates(3.0e-3);
        soc_settings[p].set_rate(FAULT_CLOCK_LOSS, clock_loss_rate);
      end
      // a piece lost at a clock loss would shift the trace sample
      trace_enable = 0;
      run_traffic("detection", 1000_000 * MICROSECOND);

      // no fault after the traffic, or a clock loss could land while the counters are read
      foreach (soc_settings[p]) soc_settings[p].set_all_rates(0.0);
      report_rates();
      finish_and_judge();

      score_faults(full_length, found, missed, hidden, false_flags, clean);
      rate = (found + missed) > 0 ? 100.0 * real'(found) / real'(found + missed) : 0.0;
      $display("[tb_top] detection %0.3f %% (%0d of %0d, %0d hidden), %0d false flags in %0d clean completions",
               rate, found, found + missed, hidden, false_flags, clean);
      if (found + missed == 0) fail("no faults injected");
      if (full_length && found + missed + hidden < 10_000) fail("fewer than 10,000 faults injected");
      if (rate < 99.9) fail("detection below 99.9 %");
    endtask

    task test_false_flags();
      longint found, missed, hidden, false_flags, clean;
      use_full_outstanding();
      sample_shift = 6;
      run_traffic("false_flags", 1000_000 * MICROSECOND);
      report_rates();
      finish_and_judge();

      score_faults(0, found, missed, hidden, false_flags, clean);
      $display("[tb_top] shard %0d: %0d clean completions, %0d false flags, %0d faults injected", shard, clean,
               false_flags, found + missed + hidden);
      if (found + missed + hidden != 0) fail("faults injected in a clean run");
      if (clean == 0) fail("no clean completions");
      if (false_flags * 1000000 >= clean) fail("one false flag per million clean completions or more");
    endtask

    task test_memory_budget();
      logic [31:0] value;
      real seconds, total;
      string names[6] = '{"fetch 0", "fetch 1", "fetch 2", "fetch 3", "log", "host"};
      foreach (soc_settings[p]) soc_settings[p].split_chance = 0.0;
      sample_shift = 6;
      run_traffic("memory_budget", 1000_000 * MICROSECOND);
      seconds = (run_ended - run_started) / 1.0e12;
      total = 0.0;
      for (int k = 0; k < 6; k++) begin
        read_register(REG_MEM_BYTES + 16'(4 * k), value);
        total += real'(value);
        $display("[tb_top] %s: %0.2f MB/s", names[k], real'(value) / seconds / 1.0e6);
      end
      $display("[tb_top] all clients %0.1f MB/s against 373 MB/s", total / seconds / 1.0e6);
      report_rates();
      finish_and_judge();
      if (total / seconds > 373.0e6) fail("memory traffic above 373 MB/s");
    endtask

    // The loop of each script is written out in full, so that every descriptor is fetched from SDRAM. With
    // +length the body runs length + 1 times, as a loop would.
    task load_streamed_scripts(string name, output longint descriptors[PORTS]);
      int file;
      string path = {cases_directory, "/", name, ".words"};
      foreach (descriptors[p]) descriptors[p] = 0;
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("no script %s", path));
        return;
      end
      while (!$feof(file)) begin
        int port, base, count;
        logic [31:0] words[$], streamed[$];
        bit ok, unrolled = 0;
        if ($fscanf(file, "port %d base %h words %d\n", port, base, count) != 3) break;
        for (int i = 0; i < count; i++) begin
          logic [31:0] word;
          void'($fscanf(file, "%h\n", word));
          words.push_back(word);
        end

        for (int d = 0; d + 7 < words.size(); d += 8) begin
          if (words[d][31:28] == DESC_LOOP && !unrolled) begin
            int body = int'(words[d + 5]);
            int passes = length_scale > 0 ? length_scale : int'(words[d + 1]);
            logic [31:0] copy[$] = streamed[streamed.size() - 8 * body:streamed.size() - 1];
            repeat (passes) streamed = {streamed, copy};
            unrolled = 1;
          end else begin
            for (int w = 0; w < 8; w++) streamed.push_back(words[d + w]);
          end
        end
        if (!unrolled) fail($sformatf("script of port %0d has no loop to write out", port));
        descriptors[port] = streamed.size() / 8;

        host.mem_write(32'(base), streamed, ok);
        if (!ok) fail($sformatf("script of port %0d not written", port));
        script_base[port] = 32'(base);
        write_register(port_register(port, PORT_SCRIPT_BASE), script_base[port]);
        port_used[port] = 1;
      end
      $fclose(file);
    endtask

    // The host chases the ring pointer through the bridge until the traffic ends. It leaves the bridge free
    // for two bridge clocks after each block, or the status polls would never get a turn.
    bit      host_reading;
    realtime first_completion[PORTS], last_completion[PORTS];

    // The status poll can wait a whole ring block behind the host, and the first fetch of a short run
    // weighs on its rate, so each port's rate is taken from its first to its last completion as its soc
    // model sent them.
    task watch_completions();
      longint seen[PORTS];
      foreach (seen[p]) begin
        seen[p] = engine[p].statistics.completions;
        first_completion[p] = 0;
      end
      while (host_reading) begin
        foreach (seen[p]) if (engine[p].statistics.completions != seen[p]) begin
          seen[p] = engine[p].statistics.completions;
          if (first_completion[p] == 0) first_completion[p] = $realtime;
          last_completion[p] = $realtime;
        end
        wait_time(MICROSECOND / 10);
      end
    endtask

    task read_ring_while(output longint blocks);
      logic [31:0] pointer, words[$];
      longint position = 0;
      bit ok;
      blocks = 0;
      while (host_reading) begin
        read_register(REG_LOG_POINTER, pointer);
        if (position + 1024 > 4 * longint'(pointer[20:0])) position = 0;
        host.mem_read(32'(SDRAM_LOG_BASE) + 32'(position), 1024, words, ok);
        if (!ok) fail("log ring block not read");
        position += 1024;
        blocks++;
        wait_time(2 * host.clock_period);
      end
    endtask

    // Every read of port 3 returns a corrupted word, so that its MISCOMPARE records alone outrun the log
    // client's cap, while the other three ports run clean.
    task test_memory_worst();
      int storm = 3;
      string names[6] = '{"fetch 0", "fetch 1", "fetch 2", "fetch 3", "log", "host"};
      logic [31:0] first[6], last[6];
      longint descriptors[PORTS], blocks, moved[6];
      real seconds, total, rate;

      use_full_outstanding();
      foreach (soc_settings[p]) begin
        soc_settings[p].split_chance = 0.0;
        soc_settings[p].latency_min_ns = 200;
        soc_settings[p].latency_max_ns = 1000;
      end
      soc_settings[storm].set_rate(FAULT_DATA_CORRUPT, 1.0);
      sample_shift = 6;

      load_streamed_scripts("memory_worst", descriptors);
      foreach (port_used[p]) if (port_used[p]) configure_port(p);
      bring_links_up();
      clear_statistics_and_log();
      for (int k = 0; k < 6; k++) read_register(REG_MEM_BYTES + 16'(4 * k), first[k]);
      start_ports();
      host_reading = 1;
      fork
        begin
          wait_ports_idle(1000_000 * MICROSECOND);
          host_reading = 0;
        end
        read_ring_while(blocks);
        watch_completions();
      join
      for (int k = 0; k < 6; k++) read_register(REG_MEM_BYTES + 16'(4 * k), last[k]);

      // counters wrap at 32 bits, far beyond one run
      seconds = (run_ended - run_started) / 1.0e12;
      total = 0.0;
      for (int k = 0; k < 6; k++) begin
        moved[k] = longint'(last[k] - first[k]);
        total += real'(moved[k]);
        $display("[tb_top] %s: %0.2f MB/s", names[k], real'(moved[k]) / seconds / 1.0e6);
      end
      $display("[tb_top] all clients %0.1f MB/s against 373 MB/s, host read %0d ring blocks of 4 KB", total / seconds / 1.0e6,
               blocks);
      if (total / seconds > 373.0e6) fail("memory traffic above 373 MB/s");
      foreach (port_used[p]) if (port_used[p] && moved[p] < 32 * descriptors[p])
        fail($sformatf("port %0d fetched %0d bytes for %0d descriptors", p, moved[p], descriptors[p]));

      finish_and_judge();

      // every record made is in the ring or in a drop count
      foreach (port_used[p]) if (port_used[p]) begin
        longint made = 0, sampled = 0;
        for (int c = 0; c < 16; c++) if (c != CLASS_TRACE) made += counters[p].class_count[c];
        foreach (reference.predicted[p][i]) if (reference.predicted[p][i].event_value.record_class == CLASS_TRACE)
          sampled++;
        rate = real'(reference.judged_pieces[p] - 1) / ((last_completion[p] - first_completion[p]) / 1.0e12);
        $display("[tb_top] port %0d: %0.2f M judged completions/s from its first to its last completion", p,
                 rate / 1.0e6);
        $display("[tb_top] port %0d: %0d error and %0d trace records made, %0d in the ring, %0d dropped, %0.2f MB/s of log",
                 p, made, sampled, ring[p].size(), counters[p].log_dropped, 16.0 * real'(ring[p].size()) / seconds / 1.0e6);
        if (made + sampled != longint'(ring[p].size()) + counters[p].log_dropped)
          fail($sformatf("port %0d: %0d records made, %0d in the ring and %0d dropped", p, made + sampled,
                         ring[p].size(), counters[p].log_dropped));
        if (rate < 20.0e6) fail($sformatf("port %0d below 20 M judged completions/s", p));
        if (p != storm && counters[p].log_dropped != 0)
          fail($sformatf("port %0d dropped %0d records at minimum-size traffic", p, counters[p].log_dropped));
      end
      if (ring_dropped != 0) fail($sformatf("%0d records voided in the merge", ring_dropped));
      if (counters[storm].log_dropped == 0) fail($sformatf("the storm on port %0d never reached its log cap", storm));
    endtask

    // Every read spends ROUND_TRIP_FABRIC in the SoC fabric, so that the round trip at the pins is about
    // 6.5 us. That is above the 5.8 us that 128 outstanding cover at line rate and below the 7.2 us of 160.
    // The run at 128 fails if it reaches 20 M/s, because it would then show nothing about the limit.
    localparam int ROUND_TRIP_FABRIC_NS = 5500;

    task test_long_round_trip(int limit);
      real seconds, rate, lowest = 0.0;
      foreach (outstanding_limit[p]) outstanding_limit[p] = limit;
      foreach (soc_settings[p]) begin
        soc_settings[p].split_chance = 0.0;
        soc_settings[p].read_latency_ns = ROUND_TRIP_FABRIC_NS;
      end
      sample_shift = 6;
      run_traffic("full_rate_reads", 1000_000 * MICROSECOND);
      report_rates();
      finish_and_judge();

      seconds = (run_ended - run_started) / 1.0e12;
      foreach (port_used[p]) if (port_used[p]) begin
        rate = real'(reference.judged_pieces[p]) / seconds;
        if (lowest == 0.0 || rate < lowest) lowest = rate;
        $display("[tb_top] port %0d: %0.2f M judged completions/s at %0d outstanding", p, rate / 1.0e6, limit);
        if (limit <= 128) $display("[tb_top] port %0d: round trip %0.2f us at the pins", p, real'(limit) / rate * 1.0e6);
      end
      if (limit > 128 && lowest < 20.0e6) fail($sformatf("%0.2f M judged completions/s at %0d outstanding, below 20 M/s",
                                                         lowest / 1.0e6, limit));
      if (limit <= 128 && lowest >= 20.0e6)
        fail($sformatf("%0.2f M/s at %0d outstanding, so the round trip is too short to show the limit", lowest / 1.0e6,
                       limit));
    endtask
