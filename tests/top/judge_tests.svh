    task run_judge_test(string name, output bit found);
      found = 1;
      case (name)
        "split_gap":        test_split_gap(8);
        "split_gap_loaded": test_split_gap(128);
        default: found = 0;
      endcase
    endtask

    // every read comes back in pieces and eight of them lose or misplace one
    task test_split_gap(int limit);
      outstanding_limit[0] = limit;

      // 128 split 64-byte reads take about 60 us of the completion link
      timeout_cycles = 6000;
      soc_settings[0].timeout_ns = timeout_cycles * 40 / 3;
      soc_settings[0].split_chance = 1.0;

      fork
        run_traffic("split_gap", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          arm_fault(0, FAULT_SPLIT_GAP, 8);
        end
      join
      finish_and_judge();
      if (class_total(CLASS_GAP_OVERRUN, 0) != 8)
        fail($sformatf("%0d GAP_OVERRUN for 8 split gaps", class_total(CLASS_GAP_OVERRUN, 0)));
      if (class_total(CLASS_DUPLICATE, 0) != 0)
        fail($sformatf("%0d DUPLICATE after split gaps", class_total(CLASS_DUPLICATE, 0)));
    endtask
