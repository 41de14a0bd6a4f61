    // repairs as the scoreboard takes them, kept by tb_top
    int          repair_attempts[PORTS][$];
    logic [31:0] repair_addresses[PORTS][$];

    task wait_repair(int port, int count, realtime limit_time);
      realtime limit = $realtime + limit_time;
      while (repair_attempts[port].size() < count && $realtime < limit) #(1000);
    endtask

    function string attempt_list(int port);
      string text = "";
      foreach (repair_attempts[port][i]) text = {text, $sformatf(" %0d", repair_attempts[port][i])};
      return text;
    endfunction

    task check_run_ended(int port);
      logic [31:0] value;
      read_register(port_register(port, PORT_STATUS), value);
      if (value[3]) fail($sformatf("port %0d stopped with error, reason %0d", port, value[11:8]));
      if (!value[2]) fail($sformatf("port %0d script did not finish, status %08h", port, value));
    endtask

    // Request frames with writes of one ID and length are lost 25 us apart, so that each lost write is issued
    // while the one before it waits in quarantine for its repair. Repairs leave 60 to 64 us after their write,
    // which keeps them 10 us clear of every lost frame. Each lost write must be repaired once.
    task test_dropped_write_repairs();
      longint lost;
      trace_enable = 0;
      fork
        run_traffic("dropped_write_repairs", 3000 * MICROSECOND);
        begin
          wait_traffic(10 * MICROSECOND);
          repeat (6) begin
            arm_fault(0, FAULT_CRC_REQUEST_FRAME);
            wait_time(25 * MICROSECOND);
          end
        end
      join
      finish_and_judge();
      check_run_ended(0);

      lost = engine[0].statistics.injected[FAULT_CRC_REQUEST_FRAME];
      $display("[tb_top] %0d writes lost in %0d request frames, repairs issued with attempts%s", lost,
               engine[0].statistics.frames_dropped, attempt_list(0));
      if (lost < 4) fail("fewer than four writes lost, too few to reach a third attempt");
      if (repair_attempts[0].size() != lost) fail($sformatf("%0d repairs for %0d lost writes", repair_attempts[0].size(), lost));
      foreach (repair_attempts[0][i])
        if (repair_attempts[0][i] != 1)
          fail($sformatf("repair of %08h issued as attempt %0d", repair_addresses[0][i], repair_attempts[0][i]));
      expect_only(0, CLASS_TIMEOUT, lost);
    endtask

    // The repair of one dropped write is cut three times by a clock loss in the cycle of its issue, so it never
    // reaches the soc. Each cut is a retrain and must leave the attempt number as it was.
    task test_retrain_cut_repairs();
      int cuts = 0;
      trace_enable = 0;
      arm_fault(0, FAULT_DROP);
      fork
        run_traffic("retrain_cut_repairs", 3000 * MICROSECOND);
        begin
          wait_traffic(1 * MICROSECOND);
          for (int i = 1; i <= 3; i++) begin
            wait_repair(0, i, 400 * MICROSECOND);
            if (repair_attempts[0].size() < i) break;
            stop_soc_clock(0, 2000);
            cuts++;
            wait_time(3 * MICROSECOND);
          end
        end
      join
      finish_and_judge();
      check_run_ended(0);

      $display("[tb_top] %0d repairs cut by a clock loss, %0d retrains, repairs issued with attempts%s", cuts,
               counters[0].retrains, attempt_list(0));
      if (cuts != 3) fail($sformatf("%0d repairs cut, 3 wanted", cuts));
      if (counters[0].retrains != 3) fail($sformatf("%0d retrains for 3 clock losses", counters[0].retrains));
      if (repair_attempts[0].size() != 4) fail($sformatf("%0d repairs issued, 4 wanted", repair_attempts[0].size()));
      foreach (repair_attempts[0][i])
        if (repair_attempts[0][i] != 1) fail($sformatf("repair %0d issued as attempt %0d", i, repair_attempts[0][i]));
      if (class_total(CLASS_REPAIR_FAILED, 0) != 0) fail("a repair failed with only retrains against it");
      if (class_total(CLASS_TIMEOUT, 0) != 1) fail($sformatf("%0d TIMEOUT for one dropped write", class_total(CLASS_TIMEOUT, 0)));
      if (class_total(CLASS_RETRAIN, 0) != 3) fail($sformatf("%0d RETRAIN for 3 cut repairs", class_total(CLASS_RETRAIN, 0)));
    endtask

    // A read in 4-byte pieces loses its piece at offset 1, and the link goes down 2.5 us after the soc has sent
    // the piece that retires it for the gap, so that this piece has surely been judged. Its remaining pieces land
    // in the next epoch.
    task test_gap_retired_retrain();
      realtime limit;
      int stale = 0;
      trace_enable = 0;

      // quarantine outlasts the retrain, so the tag cannot have been issued again when the old pieces land
      quarantine_cycles = 9000;
      soc_settings[0].piece_words = 1;
      soc_settings[0].gap_piece = 1;
      soc_settings[0].piece_gap_max_ns = 1000;
      engine[0].fault_on_tag(tag_t'(1), FAULT_SPLIT_GAP, 0);
      fork
        run_traffic("gap_retired_retrain", 3000 * MICROSECOND);
        begin
          wait_traffic(1 * MICROSECOND);
          limit = $realtime + 200 * MICROSECOND;
          while (!(reference.table_entry[0][1].gap_retired && reference.table_entry[0][1].received < 16) &&
                 $realtime < limit)
            #(1000);
          if ($realtime < limit) begin
            wait_time(2.5 * MICROSECOND);
            stop_soc_clock(0, 2000);
          end else fail("tag 1 was never retired for a gap");
        end
      join
      finish_and_judge();
      check_run_ended(0);

      foreach (ring[0][r])
        if (ring[0][r].tag == 1 && ring[0][r].record_class == CLASS_STALE_EPOCH) begin
          stale++;
          if (ring[0][r].primary) fail($sformatf("primary STALE_EPOCH at offset %0d of the gap-retired read",
                                                 ring[0][r].offset));
        end
      $display("[tb_top] %0d pieces of the gap-retired read landed after the retrain, %0d GAP_OVERRUN, %0d retrains",
               stale, class_total(CLASS_GAP_OVERRUN, 0), counters[0].retrains);
      if (stale == 0) fail("no piece of the gap-retired read landed after the retrain");
      if (class_total(CLASS_GAP_OVERRUN, 0) != 1)
        fail($sformatf("%0d GAP_OVERRUN for one lost piece", class_total(CLASS_GAP_OVERRUN, 0)));
      if (counters[0].retrains != 1) fail($sformatf("%0d retrains for one clock loss", counters[0].retrains));
    endtask

    task run_repair_test(string name, output bit found);
      found = 1;
      case (name)
        "dropped_write_repairs": test_dropped_write_repairs();
        "retrain_cut_repairs":   test_retrain_cut_repairs();
        "gap_retired_retrain":   test_gap_retired_retrain();
        default: found = 0;
      endcase
    endtask
