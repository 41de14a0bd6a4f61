    task run_stop_bridge_test(string name, output bit found);
      found = 1;
      case (name)
        "malformed_mid_frame":    test_malformed_mid_frame();
        "host_write_drain_reset": test_host_write_drain_reset();
        "start_fetch_waiting":    test_start_fetch_waiting();
        "calibration_failure":    test_calibration_failure();
        "repair_cut_limit":       test_repair_cut_limit();
        "bridge_refusal":         test_bridge_refusal();
        "loop_stop_repair_failed": test_loop_stop_repair_failed();
        default: found = 0;
      endcase
    endtask

    // knobs and probes that tb_top carries between the models, the card and these tests
    logic [31:0] sdram_stuck_low_data = '0;
    bit          write_watch_armed;
    logic [1:0]  write_watch_bank;
    logic [8:0]  write_watch_column;
    bit          watching_issues;
    logic [31:0] issued_addresses[PORTS][$];
    int          starts_during_fetch[PORTS];

    localparam real     RING_READ_TARGET = 54.0e6;

    // frame records are not predicted by the reference, so they are counted and taken out of the ring
    task take_out_malformed(int port, output int found);
      log_record_t kept[$];
      found = 0;
      foreach (ring[port][r]) begin
        log_record_t record = ring[port][r];
        if (record.record_class != CLASS_MALFORMED) begin
          kept.push_back(record);
          continue;
        end
        found++;
        if (!record.primary || record.op != OP_READ || record.tag != 0 || record.gen != 0 || record.id != 0 ||
            record.epoch != 0 || record.offset != 0 || record.detail_a != 0 || record.detail_b != 0)
          fail($sformatf("MALFORMED record with fields set: %032h", record));
      end
      ring[port] = kept;
    endtask

    task compare_with_reference(int port);
      int difference;
      difference = reference.compare_log(port, ring[port], counters[port].log_dropped + ring_dropped,
                                         counters[port].issued - reference.known_issued[port]);
      difference += reference.compare_counters(port, counters[port]);
      if (difference > 0) fail($sformatf("port %0d: %0d differences from the reference model", port, difference));
    endtask

    // The soc model puts a request header behind the completions of a frame and a copy of the first
    // completion behind that. The completions before the header count, and the copy must not.
    task test_malformed_mid_frame();
      int found;
      realtime limit;

      write_script(0, 32'h1000, {descriptor(DESC_READ, 300, 32'h0017_0000, 0, 0, 16, 1, 0, 0, 40),
                                 descriptor(DESC_END)});
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      start_port(0);
      wait_time(20 * MICROSECOND);
      soc_settings[0].malformed_middle_frames = MALFORMED_FRAMES;
      limit = $realtime + 200 * MICROSECOND;
      while (engine[0].statistics.malformed_middle_sent < MALFORMED_FRAMES && $realtime < limit)
        wait_time(1 * MICROSECOND);
      if (engine[0].statistics.malformed_middle_sent != MALFORMED_FRAMES)
        fail($sformatf("the soc model sent %0d of %0d frames with an ill-formed message inside",
                       engine[0].statistics.malformed_middle_sent, MALFORMED_FRAMES));
      check_end(0, "stream with ill-formed messages inside frames", 1, 0, 0, 300);
      drain();
      read_ring();

      take_out_malformed(0, found);
      read_counters(0);
      $display("[tb_top] %0d MALFORMED records in the ring, %0d counted, %0d DUPLICATE, crc errors %0d, retrains %0d",
               found, counters[0].class_count[CLASS_MALFORMED], counters[0].class_count[CLASS_DUPLICATE],
               counters[0].crc_errors, counters[0].retrains);
      if (found != MALFORMED_FRAMES || counters[0].class_count[CLASS_MALFORMED] != MALFORMED_FRAMES)
        fail($sformatf("%0d MALFORMED records and %0d counted for %0d ill-formed frames", found,
                       counters[0].class_count[CLASS_MALFORMED], MALFORMED_FRAMES));
      if (counters[0].class_count[CLASS_DUPLICATE] != 0)
        fail($sformatf("%0d DUPLICATE, a message behind an ill-formed one was delivered",
                       counters[0].class_count[CLASS_DUPLICATE]));
      if (counters[0].crc_errors != 0 || counters[0].retrains != 0) fail("ill-formed frames counted as bad frames");
      counters[0].class_count[CLASS_MALFORMED] = 0;
      compare_with_reference(0);
      check_soc_models();
    endtask

    // Each memory reset is timed by the sdram write of one word of the packet's last 16-word command, which
    // the host DMA gives to the controller only once all its words are in. The reset therefore comes after
    // the card has taken the whole packet and, at least for the earlier words, before the write is done.
    task test_host_write_drain_reset();
      localparam int WORDS = 64;
      int from_end[3] = '{16, 8, 1};
      int cuts = 0;
      word_list_t old_words, new_words, words;
      bit ok;

      old_words = pattern(WRITE_AREA, WORDS, 32'hD8);
      host.mem_write(WRITE_AREA, old_words, ok);
      if (!ok) fail("area not written");

      foreach (from_end[k]) begin
        byte_list_t request, reply, code, expected;
        int watched = WORDS - from_end[k];
        logic [31:0] address = WRITE_AREA + 32'(watched);
        int written = 0, other = 0;

        new_words = pattern(WRITE_AREA, WORDS, 32'hE9 + 32'(k));
        request = packet(HOST_MEM_WRITE, WRITE_AREA, WORDS);
        foreach (new_words[i]) request = {request, host.little_endian(new_words[i])};
        write_watch_bank = {address[23], address[9]};
        write_watch_column = address[8:0];
        write_watch_armed = 1;
        host.take_turn();
        host.to_card = {host.to_card, request};
        host.receive(1, reply, ok);
        if (ok && reply[0] == HOST_ERROR) begin
          host.receive(1, code, ok);
          reply = {reply, code};
        end
        host.busy = 0;
        expected = reply.size() == 2 ? error_reply(8'h04) : '{HOST_RESPONSE | HOST_MEM_WRITE};
        check_reply($sformatf("MEM_WRITE with a memory reset at its word %0d", watched), reply, expected, ok);
        if (write_watch_armed) begin
          write_watch_armed = 0;
          fail($sformatf("no sdram write of word %0d was seen", watched));
        end
        if (reply.size() == 2) cuts++;

        wait_memory_ready(400 * MICROSECOND);
        host.mem_read(WRITE_AREA, WORDS, words, ok);
        if (!ok) fail("area not read after the memory reset");
        foreach (words[i]) begin
          if (words[i] == new_words[i]) written++;
          else if (i <= watched || reply.size() == 1 || words[i] != old_words[i]) other++;
        end
        $display("[tb_top] memory reset at the sdram write of word %0d: reply %p, %0d words new, %0d wrong", watched,
                 reply, written, other);
        if (other != 0) fail($sformatf("%0d words wrong after a memory reset at word %0d", other, watched));

        host.mem_write(WRITE_AREA, new_words, ok);
        if (!ok) fail("MEM_WRITE sent again failed");
        host.mem_read(WRITE_AREA, WORDS, words, ok);
        compare_words("MEM_WRITE sent again", words, new_words);
        old_words = new_words;
      end
      if (cuts == 0) fail("no memory reset came between the last word of a MEM_WRITE and its done");
    endtask

    // A script of one-request descriptors runs at the rate of its fetch, so that a fetch command of the run
    // mostly waits for its grant in the arbiter when the port is stopped. The port is started again as soon as
    // running falls, and every run must issue the script from its first descriptor. The engine itself sees the
    // grant only as the end of the fetch, and the bus_engine unit bench holds its command instead.
    task test_start_fetch_waiting();
      localparam int DESCRIPTORS = 120;
      localparam int MOST_RUNS = 40;
      logic [31:0] data = 32'h0018_0000, value;
      word_list_t script;
      int first[$];
      int runs = 0, wrong = 0;

      for (int d = 0; d < DESCRIPTORS; d++)
        script = {script, descriptor(DESC_READ, 1, data + 32'(16 * d), 0, d % 16)};
      script = {script, descriptor(DESC_END)};
      soc_settings[0].latency_min_ns = 200;
      soc_settings[0].latency_max_ns = 400;
      soc_settings[0].split_chance = 0.0;
      write_script(0, 32'h1000, script);
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      watching_issues = 1;

      while (runs < MOST_RUNS && starts_during_fetch[0] < 3) begin
        first.push_back(issued_addresses[0].size());
        start_port(0);
        wait_time(8 * MICROSECOND);
        stop_port(0);
        do read_register(port_register(0, PORT_STATUS), value); while (value[1]);
        runs++;
      end
      first.push_back(issued_addresses[0].size());
      start_port(0);
      check_end(0, "run after the restarts", 1, 0, 0, -1);
      watching_issues = 0;
      first.push_back(issued_addresses[0].size());

      for (int r = 0; r + 1 < first.size(); r++)
        for (int i = first[r]; i < first[r + 1]; i++)
          if (issued_addresses[0][i] != data + 32'(16 * (i - first[r]))) begin
            if (wrong < 4)
              $display("[tb_top] run %0d request %0d went to %08h, %08h expected", r, i - first[r],
                       issued_addresses[0][i], data + 32'(16 * (i - first[r])));
            wrong++;
          end
      $display("[tb_top] %0d runs stopped and started again, %0d starts met a fetch of the run before, last run %0d requests",
               runs, starts_during_fetch[0], first[first.size() - 1] - first[first.size() - 2]);
      if (starts_during_fetch[0] == 0) fail($sformatf("no start met a fetch of the run before in %0d runs", runs));
      if (wrong != 0) fail($sformatf("%0d requests out of script order after a restart", wrong));
      if (first[first.size() - 1] - first[first.size() - 2] != DESCRIPTORS)
        fail($sformatf("the last run issued %0d requests, %0d expected", first[first.size() - 1] - first[first.size() - 2],
                       DESCRIPTORS));
      finish_and_judge();
    endtask

    // DQ7 held low breaks the calibration pattern. The controller must report the failure and stay not ready
    // until a memory reset with the line free again calibrates it.
    task fail_calibration(string what, realtime hold, output logic [31:0] value);
      realtime limit;
      sdram_stuck_low_data = 32'h0000_0080;
      write_register(REG_CONTROL, 32'h2);
      limit = $realtime + 400 * MICROSECOND;
      do begin
        wait_time(10 * MICROSECOND);
        read_register(REG_MEM_STATUS, value);
      end while (!value[1] && !value[0] && $realtime < limit);
      $display("[tb_top] REG_MEM_STATUS %08h with DQ7 held low", value);
      if (!value[1] || value[0]) fail($sformatf("%s: REG_MEM_STATUS %08h with DQ7 held low", what, value));
      exchange("MEM_READ after a failed calibration", packet(HOST_MEM_READ, SCRATCH, 4), error_reply(8'h04));
      exchange("MEM_WRITE after a failed calibration", refused_write(SCRATCH, 4), error_reply(8'h04));
      wait_time(hold);
      read_register(REG_MEM_STATUS, value);
      if (!value[1] || value[0])
        fail($sformatf("%s: REG_MEM_STATUS %08h %0.0f us after the failed calibration", what, value, hold / MICROSECOND));
    endtask

    task recover_calibration(string what, logic [31:0] status, word_list_t expected);
      word_list_t words;
      logic [31:0] value;
      bit ok;
      sdram_stuck_low_data = '0;
      write_register(REG_CONTROL, 32'h2);
      wait_memory_ready(400 * MICROSECOND);
      read_register(REG_MEM_STATUS, value);
      $display("[tb_top] REG_MEM_STATUS %08h after a memory reset with DQ7 free, %08h at power-up", value, status);
      if (value[1] || value[12:8] != status[12:8])
        fail($sformatf("%s: REG_MEM_STATUS %08h after the calibration, %08h at power-up", what, value, status));
      host.mem_read(SCRATCH, 64, words, ok);
      if (!ok) fail($sformatf("%s: scratch words not read", what));
      compare_words($sformatf("%s: scratch words", what), words, expected);
    endtask

    // The short failure is reset again within 20 us, and the long one is left for 250 us as a host that does
    // not poll REG_MEM_STATUS would leave it, during which the sdram rules must still hold.
    task test_calibration_failure();
      word_list_t expected;
      logic [31:0] value, status;
      bit ok;

      expected = pattern(SCRATCH, 64, 32'h7A);
      host.mem_write(SCRATCH, expected, ok);
      if (!ok) fail("scratch words not written");
      read_register(REG_MEM_STATUS, status);
      if (status[1]) fail($sformatf("calibration failed at power-up, REG_MEM_STATUS %08h", status));

      fail_calibration("short failure", 1 * MICROSECOND, value);
      recover_calibration("after the short failure", status, expected);
      fail_calibration("long failure", 250 * MICROSECOND, value);
      recover_calibration("after the long failure", status, expected);
    endtask

    // The first write of port 0 is dropped, and its repair is cut by a clock loss at its issue each time. The
    // fourth cut ends the write's repairs and stops the script, and a fifth clock loss must not bring back a
    // repair. Port 1 reads all along.
    task test_repair_cut_limit();
      localparam logic [31:0] WRITE_ADDRESS = 32'h000E_0000;
      logic [31:0] value;
      int cuts = 0, losses = 0, port1_running = 0;
      int timeouts = 0, retrains = 0, failed = 0, others = 0;

      trace_enable = 0;
      arm_fault(0, FAULT_DROP);
      fork
        run_traffic("repair_cut_limit", 3000 * MICROSECOND);
        begin
          wait_traffic(1 * MICROSECOND);
          for (int i = 1; i <= 4; i++) begin
            wait_repair(0, i, 400 * MICROSECOND);
            if (repair_attempts[0].size() < i) break;
            stop_soc_clock(0, 2000);
            cuts++;
            losses++;
            read_register(port_register(1, PORT_STATUS), value);
            port1_running += int'(value[1]);
            wait_time(3 * MICROSECOND);
          end
          wait_repair(0, 5, 150 * MICROSECOND);
          stop_soc_clock(0, 2000);
          losses++;
          read_register(port_register(1, PORT_STATUS), value);
          port1_running += int'(value[1]);
          wait_repair(0, 5, 100 * MICROSECOND);
        end
      join
      check_end(0, "repairs cut by retrains", 0, 1, 5, -1);
      check_run_ended(1);
      drain();
      read_ring();

      foreach (ring[0][r]) begin
        log_record_t record = ring[0][r];
        case (record.record_class)
          CLASS_TIMEOUT: timeouts++;
          CLASS_RETRAIN: retrains++;
          CLASS_REPAIR_FAILED: begin
            failed++;
            if (record.detail_a != WRITE_ADDRESS || record.detail_b != 32'd4)
              fail($sformatf("REPAIR_FAILED with details %08h %08h, %08h 4 expected", record.detail_a, record.detail_b,
                             WRITE_ADDRESS));
          end
          default: begin
            others++;
            $display("[tb_top] port 0 record %s", reference.record_text(record));
          end
        endcase
      end
      read_counters(0);
      read_counters(1);
      $display("[tb_top] %0d clock losses, %0d repairs cut, repairs issued with attempts%s, port 1 running at %0d of them",
               losses, cuts, attempt_list(0), port1_running);
      $display("[tb_top] port 0: %0d TIMEOUT, %0d RETRAIN, %0d REPAIR_FAILED, %0d other records, %0d retrains counted",
               timeouts, retrains, failed, others, counters[0].retrains);
      if (cuts != 4) fail($sformatf("%0d repairs cut, 4 wanted", cuts));
      if (repair_attempts[0].size() != 4) fail($sformatf("%0d repairs issued, 4 wanted", repair_attempts[0].size()));
      foreach (repair_attempts[0][i]) begin
        if (repair_attempts[0][i] != 1) fail($sformatf("repair %0d issued as attempt %0d", i, repair_attempts[0][i]));
        if (repair_addresses[0][i] != WRITE_ADDRESS)
          fail($sformatf("repair %0d issued to %08h", i, repair_addresses[0][i]));
      end
      if (timeouts != 1 || retrains != 4 || failed != 1 || others != 0)
        fail($sformatf("port 0 logged %0d TIMEOUT, %0d RETRAIN, %0d REPAIR_FAILED and %0d others, 1, 4, 1 and 0 expected",
                       timeouts, retrains, failed, others));
      if (counters[0].retrains != losses) fail($sformatf("%0d retrains for %0d clock losses", counters[0].retrains, losses));
      if (port1_running != losses) fail("port 1 was not running at every clock loss of port 0");
      if (counters[1].retrains != 0) fail($sformatf("port 1 retrained %0d times", counters[1].retrains));
      compare_with_reference(1);
      check_soc_models();
    endtask

    // A write and its first three repairs are dropped. Each attempt leaves about TIMEOUT + QUARANTINE (140 us)
    // after the one before, and the DELAY brings the bad LOOP about half way through the 100 us in which
    // attempt 3 is outstanding. Its timeout then ends the write's repairs after the script has stopped.
    task test_loop_stop_repair_failed();
      localparam logic [31:0] WRITE_ADDRESS = 32'h0019_0000;
      localparam logic [31:0] SCRIPT = 32'h1000;
      logic [31:0] status, timeouts, failed;
      realtime limit;
      int attempts;

      timeout_cycles = 7500;
      soc_settings[0].timeout_ns = timeout_cycles * 40 / 3;
      write_script(0, SCRIPT, {descriptor(DESC_WRITE, 1, WRITE_ADDRESS, 0, 2, 1, 1, 32'h35),
                               descriptor(DESC_DELAY, 35_250),
                               descriptor(DESC_LOOP, 1),
                               descriptor(DESC_END)});
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      arm_fault(0, FAULT_DROP, 4);
      start_port(0);

      // the bad LOOP stop
      limit = $realtime + 800 * MICROSECOND;
      do begin
        read_register(port_register(0, PORT_STATUS), status);
        if (!status[3]) wait_time(2 * MICROSECOND);
      end while (!status[3] && $realtime < limit);
      attempts = repair_attempts[0].size();
      read_register(port_register(0, PORT_ERROR_COUNT + 12'(4 * CLASS_TIMEOUT)), timeouts);
      $display("[tb_top] error stop at %0.1f us: status %08h, repairs issued with attempts%s, %0d TIMEOUT",
               ($realtime - run_started) / MICROSECOND, status, attempt_list(0), timeouts);
      if (!status[3]) begin
        fail("the script never stopped");
        return;
      end
      if (attempts != 3 || repair_attempts[0][attempts - 1] != 3 || timeouts != 3 || !status[1])
        fail("the script did not stop while attempt 3 was outstanding, so the case was not reached");
      if (status[11:8] != 4'd3) fail($sformatf("stop reason %0d at the bad LOOP, 3 expected", status[11:8]));

      // attempt 3 times out, and REPAIR_FAILED follows as its tag leaves quarantine
      limit = $realtime + 400 * MICROSECOND;
      do begin
        read_register(port_register(0, PORT_ERROR_COUNT + 12'(4 * CLASS_REPAIR_FAILED)), failed);
        if (failed == 0) wait_time(5 * MICROSECOND);
      end while (failed == 0 && $realtime < limit);
      $display("[tb_top] %0d REPAIR_FAILED at %0.1f us", failed, ($realtime - run_started) / MICROSECOND);
      if (failed != 1) fail($sformatf("%0d REPAIR_FAILED for a write whose three repairs were dropped", failed));
      check_end(0, "bad LOOP, then the third failed repair", 0, 1, 3, 4);
      check_pointer(0, SCRIPT + 16);

      finish_and_judge();
      if (class_total(CLASS_TIMEOUT, 0) != 4) fail($sformatf("%0d TIMEOUT for a write and three repairs dropped",
                                                            class_total(CLASS_TIMEOUT, 0)));
      foreach (ring[0][r])
        if (ring[0][r].record_class == CLASS_REPAIR_FAILED &&
            (ring[0][r].detail_a != WRITE_ADDRESS || ring[0][r].detail_b != 0))
          fail($sformatf("REPAIR_FAILED with details %08h %08h, %08h 0 expected", ring[0][r].detail_a,
                         ring[0][r].detail_b, WRITE_ADDRESS));
    endtask

    // 4 KB blocks of the log ring, each with a read of REG_LOG_POINTER before it as a host polling the ring does
    task read_ring_blocks(string what, int blocks, output realtime elapsed, output realtime memory_time);
      word_list_t words;
      logic [31:0] value;
      realtime started, block_started;
      bit ok;
      memory_time = 0;
      started = $realtime;
      for (int b = 0; b < blocks; b++) begin
        logic [31:0] address = 32'(SDRAM_LOG_BASE) + 32'(1024 * b);
        read_register(REG_LOG_POINTER, value);
        block_started = $realtime;
        host.mem_read(address, 1024, words, ok);
        memory_time += $realtime - block_started;
        if (!ok) fail($sformatf("%s: ring block %0d not read", what, b));
        else compare_words($sformatf("%s: ring block %0d", what, b), words, pattern(address, 1024, 32'h4B));
      end
      elapsed = $realtime - started;
      wait_time(1 * MICROSECOND);
      if (host.from_card.size() != 0) begin
        fail($sformatf("%s: %0d bytes after the last block", what, host.from_card.size()));
        host.from_card.delete();
      end
    endtask

    task check_registers(string what);
      logic [31:0] value;
      for (int i = 0; i < 8; i++) begin
        write_register(REG_LOG_POST_COUNT, 32'h0001_2340 + 32'(i));
        read_register(REG_LOG_POST_COUNT, value);
        if (value != 32'h0001_2340 + 32'(i)) fail($sformatf("%s: REG_LOG_POST_COUNT %08h after a write of %08h", what,
                                                            value, 32'h0001_2340 + 32'(i)));
        read_register(REG_ID, value);
        if (value != ID_VALUE) fail($sformatf("%s: REG_ID %08h", what, value));
      end
    endtask

    // The ring is filled by the host with the log off, so every byte read back is known. Bytes that the bridge
    // refuses must be offered again and reach the host once and in order.
    task test_bridge_refusal();
      localparam int BLOCKS = 3;
      realtime elapsed, memory_time;
      longint refused;
      real rate, memory_rate;
      bit ok;

      write_register(REG_LOG_CONTROL, 32'h0);
      for (int b = 0; b < BLOCKS; b++) begin
        logic [31:0] address = 32'(SDRAM_LOG_BASE) + 32'(1024 * b);
        host.mem_write(address, pattern(address, 1024, 32'h4B), ok);
        if (!ok) fail($sformatf("ring block %0d not written", b));
      end

      // rate with no refusal
      read_ring_blocks("no refusal", BLOCKS, elapsed, memory_time);
      rate = real'(4096 * BLOCKS) / (elapsed / 1.0e12);
      memory_rate = real'(4096 * BLOCKS) / (memory_time / 1.0e12);
      $display("[tb_top] ring read in 4 KB blocks at %0.2f MB/s with a REG_LOG_POINTER read each, %0.2f MB/s of MEM_READ alone",
               rate / 1.0e6, memory_rate / 1.0e6);
      if (rate < RING_READ_TARGET) fail($sformatf("ring read at %0.2f MB/s, below %0.0f MB/s", rate / 1.0e6,
                                                  RING_READ_TARGET / 1.0e6));
      check_registers("no refusal");

      // single refused cycles at random
      refused = host.refused_bytes;
      host.set_refusals(30, 1, 1);
      check_registers("random refusal");
      read_ring_blocks("random refusal", BLOCKS, elapsed, memory_time);
      host.set_refusals(0, 1, 1);
      $display("[tb_top] random refusal: %0d strobes refused, %0.2f MB/s", host.refused_bytes - refused,
               real'(4096 * BLOCKS) / (elapsed / 1.0e6));
      if (host.refused_bytes == refused) fail("no byte was refused at random");

      // bursts of 2 to 40 refused cycles
      refused = host.refused_bytes;
      host.set_refusals(3, 2, 40);
      check_registers("burst refusal");
      read_ring_blocks("burst refusal", BLOCKS, elapsed, memory_time);
      host.set_refusals(0, 1, 1);
      $display("[tb_top] burst refusal: %0d strobes refused, %0.2f MB/s", host.refused_bytes - refused,
               real'(4096 * BLOCKS) / (elapsed / 1.0e6));
      if (host.refused_bytes == refused) fail("no byte was refused in bursts");
      check_registers("after the refusals");
    endtask
