`timescale 1ps/1ps

package top_pkg;
  import serenje_pkg::*;
  import tb_pkg::*;
  import soc_pkg::*;

  localparam realtime CORE_PERIOD = 13333.333;
  localparam realtime MICROSECOND = 1_000_000;
  localparam real     LINE_RATE_READS = 22.2e6;

  // good data frames as the soc models send them, for PORT_FRAMES
  class frame_count extends link_observer;
    realtime sent_at[PORTS][$];
    epoch_t  sent_epoch[PORTS][$];

    virtual function void frame_sent(int port, sent_frame_t frame);
      if (!frame.delivered || frame.header.kind != FRAME_DATA) return;
      sent_at[port].push_back(frame.at);
      sent_epoch[port].push_back(frame.header.epoch);
    endfunction
  endclass

  // every test drives the card through the bridge pins only
  class top_bench;
    bridge_host     host;
    soc_engine      engine[PORTS];
    int             seed_value;

    string          test_name;
    string          cases_directory;
    int             errors;
    int             length_scale;
    bit             full_length;
    int             shard;
    judge_config    judge_settings;
    judge_reference reference;
    link_observer_list link_observers;
    soc_config      soc_settings[PORTS];
    port_counters   counters[PORTS];
    log_record_t    ring[PORTS][$];
    longint         marks[$];
    longint         ring_dropped;
    bit             port_used[PORTS];
    logic [31:0]    script_base[PORTS];
    int             timeout_cycles;
    int             quarantine_cycles;
    int             outstanding_limit[PORTS];
    int             full_outstanding = 128;
    int             sample_shift;
    bit             trace_enable;
    bit             bridge_errors_expected;
    realtime        run_started;
    realtime        run_ended;

    // the card's core reset and its register bus, as tb_top sees them
    bit             core_in_reset;
    int             core_reset_ends;
    event           core_reset_ended;
    longint         cycles_after_reset;
    longint         first_access_after_reset = -1;

    task fail(string text);
      errors++;
      $display("[tb_top] %0t ERROR %s", $realtime, text);
    endtask

    function logic [15:0] port_register(int port, logic [11:0] offset);
      return PORT_BASE + 16'(port) * PORT_STRIDE + 16'(offset);
    endfunction

    // host access, all through the bridge pins
    task write_register(logic [15:0] address, logic [31:0] value);
      bit ok;
      host.reg_write(32'(address), value, ok);
      if (!ok) fail($sformatf("register write %04h failed", address));
    endtask

    task read_register(logic [15:0] address, output logic [31:0] value);
      bit ok;
      host.reg_read(32'(address), value, ok);
      if (!ok) fail($sformatf("register read %04h failed", address));
    endtask

    task wait_time(realtime duration);
      #(duration);
    endtask

    task wait_traffic(realtime duration);
      while (run_started == 0) #(1_000_000);
      #(duration);
    endtask

    // the card's core clock counter, sampled half way through a register read
    task align_time();
      logic [31:0] value;
      realtime sent_at = $realtime;
      read_register(REG_TIME_LOW, value);
      judge_settings.core_zero = (sent_at + $realtime) / 2.0 - real'(value) * CORE_PERIOD;
    endtask

    task power_up();
      logic [31:0] value;
      bit ok;
      realtime limit = $realtime + 2000 * MICROSECOND;

      // the bridge answers once its clock and the core are running
      do begin
        wait_time(20 * MICROSECOND);
        host.reg_read(32'(REG_ID), value, ok);
      end while (!ok && $realtime < limit);
      host.errors = 0;
      if (!ok || value != ID_VALUE) begin
        fail($sformatf("no identifier from the card (%08h)", value));
        return;
      end
      do begin
        read_register(REG_MEM_STATUS, value);
        if (!value[0]) wait_time(10 * MICROSECOND);
      end while (!value[0] && $realtime < limit);
      if (!value[0]) fail("memory never ready");

      // the field upgrade sets bit 0 and is the image verified at 160 outstanding
      read_register(REG_VERSION, value);
      full_outstanding = value[0] ? 160 : 128;
      align_time();
    endtask

    task use_full_outstanding();
      foreach (outstanding_limit[p]) outstanding_limit[p] = full_outstanding;
      $display("[tb_top] %0d outstanding per port", full_outstanding);
    endtask

    task configure_port(int port);
      write_register(port_register(port, PORT_OUTSTANDING_LIMIT), 32'(outstanding_limit[port]));
      write_register(port_register(port, PORT_TIMEOUT), 32'(timeout_cycles));
      write_register(port_register(port, PORT_QUARANTINE), 32'(quarantine_cycles));
      write_register(port_register(port, PORT_SAMPLE_SHIFT), 32'(sample_shift));
      write_register(port_register(port, PORT_TRIGGER_MASK), 32'h0);
    endtask

    function logic [31:0] control_bits(bit start, bit stop);
      return {27'b0, trace_enable, 1'b0, stop, start, 1'b1};
    endfunction

    task bring_links_up();
      logic [31:0] value;
      realtime limit;
      foreach (port_used[p]) if (port_used[p]) write_register(port_register(p, PORT_CONTROL), control_bits(0, 0));
      limit = $realtime + 200 * MICROSECOND;
      foreach (port_used[p]) if (port_used[p]) begin
        do begin
          read_register(port_register(p, PORT_STATUS), value);
          if (!value[0]) wait_time(2 * MICROSECOND);
        end while (!value[0] && $realtime < limit);
        if (!value[0]) fail($sformatf("port %0d link not up, status %08h", p, value));
      end
    endtask

    // scripts from tests/cases as assembled by tests/run, with +length=N as the count of every LOOP
    task load_scripts(string name);
      int file;
      string path = {cases_directory, "/", name, ".words"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("no script %s", path));
        return;
      end
      while (!$feof(file)) begin
        int port, base, count;
        logic [31:0] words[$];
        bit ok;
        if ($fscanf(file, "port %d base %h words %d\n", port, base, count) != 3) break;
        for (int i = 0; i < count; i++) begin
          logic [31:0] word;
          void'($fscanf(file, "%h\n", word));
          words.push_back(word);
        end
        if (length_scale > 0)
          for (int d = 0; d + 7 < words.size(); d += 8)
            if (words[d][31:28] == DESC_LOOP) words[d + 1] = 32'(length_scale);
        host.mem_write(32'(base), words, ok);
        if (!ok) fail($sformatf("script of port %0d not written", port));
        script_base[port] = 32'(base);
        write_register(port_register(port, PORT_SCRIPT_BASE), script_base[port]);
        port_used[port] = 1;
      end
      $fclose(file);
    endtask

    task clear_statistics_and_log();
      write_register(REG_CONTROL, 32'h4);
      write_register(REG_LOG_CONTROL, 32'h5);
      foreach (counters[p]) reference.clear_counters(p);
    endtask

    task start_ports();
      judge_settings.timeout = timeout_cycles;
      judge_settings.quarantine = quarantine_cycles;
      judge_settings.sample_shift = sample_shift;
      judge_settings.trace_enable = trace_enable;
      run_started = $realtime;
      foreach (port_used[p]) if (port_used[p]) begin
        reference.script_started(p);
        write_register(port_register(p, PORT_CONTROL), control_bits(1, 0));
      end
      foreach (port_used[p]) if (port_used[p]) begin
        logic [31:0] value;
        read_register(port_register(p, PORT_STATUS), value);
        if (!value[1] && !value[2]) fail($sformatf("port %0d did not start, status %08h", p, value));
      end
    endtask

    task stop_port(int port);
      write_register(port_register(port, PORT_CONTROL), control_bits(0, 1));
    endtask

    // running falls when the last outstanding request has retired
    task wait_ports_idle(realtime limit_time);
      logic [31:0] value;
      realtime limit = $realtime + limit_time;
      foreach (port_used[p]) if (port_used[p]) begin
        do begin
          read_register(port_register(p, PORT_STATUS), value);
          if (value[1]) wait_time(5 * MICROSECOND);
        end while (value[1] && $realtime < limit);
        if (value[1]) fail($sformatf("port %0d still running, status %08h", p, value));
        if (value[3]) $display("[tb_top] port %0d stopped with error, reason %0d", p, value[11:8]);
      end
      run_ended = $realtime;
    endtask

    // late copies and duplicates still held in the soc must land before the counters are read, and the log
    // must have written what its fifos hold, which takes up to 170 us after a memory reset at the rate cap
    task drain();
      logic [31:0] earlier, latest;
      realtime limit;
      wait_time(real'(timeout_cycles + quarantine_cycles) * CORE_PERIOD + 30 * MICROSECOND);
      limit = $realtime + 1000 * MICROSECOND;
      read_register(REG_LOG_POINTER, latest);
      do begin
        earlier = latest;
        wait_time(10 * MICROSECOND);
        read_register(REG_LOG_POINTER, latest);
      end while (latest != earlier && $realtime < limit);
      if (latest != earlier) fail("the log ring pointer never settled");
      reference.finish($realtime);
    endtask

    task read_counters(int port);
      logic [31:0] value, low, high;
      port_counters c = new;
      read_register(port_register(port, PORT_ISSUED), value);
      c.issued = value;
      read_register(port_register(port, PORT_COMPLETED), value);
      c.completed = value;
      read_register(port_register(port, PORT_CRC_ERRORS), value);
      c.crc_errors = value;
      read_register(port_register(port, PORT_RETRAINS), value);
      c.retrains = value;
      read_register(port_register(port, PORT_LOG_DROPPED), value);
      c.log_dropped = value;
      for (int k = 0; k < 16; k++) begin
        read_register(port_register(port, PORT_ERROR_COUNT + 12'(4 * k)), value);
        c.class_count[k] = value;
      end
      for (int i = 0; i < IDS; i++)
        for (int d = 0; d < 2; d++) begin
          logic [11:0] set = PORT_LATENCY + 12'(32 * (2 * i + d));
          read_register(port_register(port, set + 12'(4 * LATENCY_COUNT)), value);
          c.latency_count[i][d] = value;
          if (value == 0) continue;
          read_register(port_register(port, set + 12'(4 * LATENCY_MIN)), value);
          c.latency_min[i][d] = value;
          read_register(port_register(port, set + 12'(4 * LATENCY_MAX)), value);
          c.latency_max[i][d] = value;
          read_register(port_register(port, set + 12'(4 * LATENCY_SUM_LOW)), low);
          read_register(port_register(port, set + 12'(4 * LATENCY_SUM_HIGH)), high);
          c.latency_sum[i][d] = {high[15:0], low};
        end
      counters[port] = c;
    endtask

    // the ring since the last log clear, split by port, MARKs apart
    task read_ring(bit after_core_reset = 0);
      logic [31:0] pointer, wraps, value, words[$];
      bit ok;
      read_register(REG_LOG_POINTER, pointer);
      read_register(REG_LOG_WRAPS, wraps);
      read_register(REG_LOG_DROPPED, value);
      ring_dropped = value;
      foreach (ring[p]) ring[p] = {};
      marks = {};
      if (wraps != 0) fail($sformatf("log ring wrapped %0d times in a short test", wraps));
      host.mem_read(32'(SDRAM_LOG_BASE), 4 * int'(pointer[20:0]), words, ok);
      if (!ok) begin
        fail("log ring not read");
        return;
      end
      for (int r = 0; r + 3 < words.size(); r += 4) begin
        log_record_t record = {words[r + 3], words[r + 2], words[r + 1], words[r]};
        if (record.record_class == CLASS_MARK) begin
          if ($test$plusargs("show_marks"))
            $display("[tb_top] ring slot %0d: %08h %08h %08h %08h", r / 4, words[r], words[r + 1], words[r + 2],
                     words[r + 3]);
          marks.push_back(longint'(record.detail_a));
          if (after_core_reset && record.detail_a == 1) foreach (ring[p]) ring[p] = {};
        end else begin
          ring[record.port].push_back(record);
        end
      end
      $display("[tb_top] ring: %0d slots, %0d MARKs, %0d voided by a memory reset", pointer[20:0], marks.size(),
               ring_dropped);
    endtask

    // +show_tag=N lists one tag's records and predictions, for tracing a difference
    function void show_tag(int port, int tag);
      foreach (ring[port][r])
        if (int'(ring[port][r].tag) == tag) $display("[tb_top] card %s", reference.record_text(ring[port][r]));
      foreach (reference.by_tag[port][tag][k])
        $display("[tb_top] predicted %s", reference.predicted[port][reference.by_tag[port][tag][k]].describe());
    endfunction

    task judge_ports();
      int tag;
      if (reference.exact()) $display("[tb_top] reference fed from the card monitor, exact");
      else $display("[tb_top] reference fed from the pins, with bands");
      foreach (port_used[p]) begin
        int difference;
        if (port_used[p] && $value$plusargs("show_tag=%d", tag)) show_tag(p, tag);
        read_counters(p);
        difference = reference.compare_log(p, ring[p], counters[p].log_dropped + ring_dropped,
                                           counters[p].issued - reference.known_issued[p]);
        difference += reference.compare_counters(p, counters[p]);
        if (difference > 0) fail($sformatf("port %0d: %0d differences from the reference model", p, difference));
        $display("[tb_top] port %0d: issued %0d, completed %0d, %0d records, crc errors %0d, retrains %0d", p,
                 counters[p].issued, counters[p].completed, ring[p].size(), counters[p].crc_errors,
                 counters[p].retrains);
      end
    endtask

    task arm_fault(int port, fault_t fault, int count = 1);
      engine[port].arm(fault, count);
    endtask

    task stop_soc_clock(int port, int duration_ns);
      engine[port].stop_clock(longint'($time), duration_ns);
    endtask

    task hold_soc_fabric(int port, bit hold);
      engine[port].fabric_hold = hold;
    endtask

    task check_soc_models();
      for (int p = 0; p < PORTS; p++) begin
        soc_statistics s = engine[p].statistics;
        if (s.protocol_errors != 0) fail($sformatf("soc %0d saw %0d protocol errors", p, s.protocol_errors));
        if (s.pool_overflow != 0) fail($sformatf("soc %0d request pool overflowed %0d times", p, s.pool_overflow));
      end
    endtask

    function longint class_total(record_class_t record_class, int port);
      return counters[port].class_count[record_class];
    endfunction

    // the usual run: load, start, wait, drain, read back and compare
    task run_traffic(string script, realtime limit_time);
      load_scripts(script);
      foreach (port_used[p]) if (port_used[p]) configure_port(p);
      bring_links_up();
      clear_statistics_and_log();
      start_ports();
      wait_ports_idle(limit_time);
    endtask

    task finish_and_judge();
      drain();
      read_ring();
      judge_ports();
      check_soc_models();
    endtask

    // settings shared by every test, changed per test before the soc models start
    function void default_settings();
      timeout_cycles = 1500;
      quarantine_cycles = 3000;
      sample_shift = 2;
      trace_enable = 1;
      foreach (outstanding_limit[p]) outstanding_limit[p] = 128;

      // shards of one full run differ only in their soc seeds
      if (test_name.len() > 17 && test_name.substr(0, 16) == "false_flags_shard")
        shard = test_name.substr(17, test_name.len() - 1).atoi();
      foreach (soc_settings[p]) begin
        soc_settings[p] = new;
        soc_settings[p].seed = 64'(p + 1) * 1000 + longint'(seed_value) + 64'(shard) * 100_000;
        soc_settings[p].timeout_ns = timeout_cycles * 40 / 3;
        soc_settings[p].drift_phase = real'(p) * 1.3;
        soc_settings[p].lane_skew_ps = '{0, 130 * p, 270, 400 - 50 * p};
      end
    endfunction

  

    task faults_of_each_kind(int port, int count);
      fault_t kinds[11] = '{FAULT_SAME_ID_REORDER, FAULT_DUPLICATE, FAULT_DROP, FAULT_LATE, FAULT_CRC_REQUEST_FRAME,
                            FAULT_CRC_COMPLETION_FRAME, FAULT_HEADER_BIT, FAULT_BAD_STATUS, FAULT_DATA_CORRUPT,
                            FAULT_SPLIT_GAP, FAULT_UNEXPECTED_TAG};
      foreach (kinds[k]) arm_fault(port, kinds[k], count);
    endtask

    // tests
    task test_smoke();
      host.set_stalls(20, seed_value);
      foreach (soc_settings[p]) soc_settings[p].stall_chance = 0.01;
      fork
        run_traffic("smoke", 2000 * MICROSECOND);
        begin
          wait_traffic(5 * MICROSECOND);
          for (int p = 0; p < PORTS; p++) faults_of_each_kind(p, 1);
        end
      join
      finish_and_judge();
    endtask

    // the time read is sent as the bench sees the core reset end, so it reaches the card in the reset's first
    // free cycle
    task reset_core_then_read_time();
      logic [31:0] value;
      int ends_before = core_reset_ends;
      write_register(REG_CONTROL, 32'h1);
      reference.core_reset($realtime);
      if (core_reset_ends != ends_before) begin
        fail("the core reset ended before its write was acknowledged");
        return;
      end
      @(core_reset_ended);
      read_register(REG_TIME_LOW, value);
      $display("[tb_top] time read sent as the core reset ended, on the register bus %0d core cycles later",
               first_access_after_reset);
    endtask

    task test_reset_core();
      load_scripts("reset_core");
      foreach (port_used[p]) if (port_used[p]) configure_port(p);
      bring_links_up();
      clear_statistics_and_log();
      start_ports();
      wait_time(30 * MICROSECOND);

      reset_core_then_read_time();
      align_time();

      // every port register is back at its reset value
      foreach (port_used[p]) if (port_used[p]) begin
        write_register(port_register(p, PORT_SCRIPT_BASE), script_base[p]);
        configure_port(p);
      end
      bring_links_up();
      start_ports();
      wait_ports_idle(3000 * MICROSECOND);
      drain();
      read_ring(1);
      if (marks.size() == 0 || marks[marks.size() - 1] != 1) fail("no MARK with reason 1 after the core reset");
      judge_ports();
      check_soc_models();
    endtask

    task test_reset_memory();
      logic [31:0] value;
      sample_shift = 0;
      fork
        run_traffic("reset_memory", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          write_register(REG_CONTROL, 32'h2);
          do read_register(REG_MEM_STATUS, value); while (!value[0]);
          if (value[15:8] == 0) fail("memory reset not seen in REG_MEM_STATUS");
        end
      join
      finish_and_judge();
      foreach (port_used[p]) if (port_used[p]) begin
        read_register(port_register(p, PORT_STATUS), value);
        if (!value[2]) fail($sformatf("port %0d script did not finish after the memory reset", p));
      end
    endtask

    task test_reset_bridge();
      logic [31:0] value;
      bridge_errors_expected = 1;
      fork
        begin
          load_scripts("reset_bridge");
          foreach (port_used[p]) if (port_used[p]) configure_port(p);
          bring_links_up();
          clear_statistics_and_log();
          start_ports();
          wait_time(20 * MICROSECOND);
          fork
            begin
              logic [31:0] words[$];
              bit ok;
              host.mem_read(32'(SDRAM_SCRIPT_BASE), 1024, words, ok);
            end
            begin
              wait_time(10 * MICROSECOND);
              host.cable_pull(5 * MICROSECOND);
            end
          join
          host.busy = 0;

          // a packet waits in the fifo from the first bridge clock after the pull
          read_register(REG_ID, value);
          if (value != ID_VALUE) fail($sformatf("identifier %08h after the cable pull", value));
          host.errors = 0;
          bridge_errors_expected = 0;
          wait_ports_idle(2000 * MICROSECOND);
        end
      join
      finish_and_judge();
      foreach (port_used[p]) if (port_used[p] && counters[p].retrains != 0)
        fail($sformatf("port %0d retrained during the bridge reset", p));
    endtask

    task test_reset_port();
      realtime returned;

      // a piece lost at the clock stop would shift the trace sample
      trace_enable = 0;
      fork
        run_traffic("reset_port", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          stop_soc_clock(1, 2000);
          wait_time(2 * MICROSECOND);
          returned = $realtime;
          while (!engine[1].link_up) #(100_000);
          $display("[tb_top] port 1 up %0.1f us after its clock returned", ($realtime - returned) / MICROSECOND);
          if ($realtime - returned > 50 * MICROSECOND) fail("port 1 took longer than 50 us to retrain");
        end
      join
      finish_and_judge();
      foreach (port_used[p])
        if (p != 1 && counters[p].retrains != 0) fail($sformatf("port %0d disturbed by port 1", p));
    endtask

    task test_single_id_burst();
      soc_settings[0].read_latency_ns = 400;
      soc_settings[0].split_chance = 0.0;
      run_traffic("single_id_burst", 3000 * MICROSECOND);
      finish_and_judge();
      if (class_total(CLASS_ORDER, 0) != 0) fail("ORDER records in an in-order single-ID stream");
      if (counters[0].latency_count[5][OP_READ] != counters[0].completed)
        fail("latency count differs from the completed count");
    endtask

    task test_single_id_drop_swap();
      soc_settings[0].read_latency_ns = 400;
      soc_settings[0].split_chance = 0.0;
      fork
        run_traffic("single_id_drop_swap", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          arm_fault(0, FAULT_DROP);
          wait_time(20 * MICROSECOND);
          arm_fault(0, FAULT_SAME_ID_REORDER);
        end
      join
      finish_and_judge();
      if (class_total(CLASS_TIMEOUT, 0) != 1) fail($sformatf("%0d TIMEOUT for one drop", class_total(CLASS_TIMEOUT, 0)));
      if (class_total(CLASS_ORDER, 0) != 1) fail($sformatf("%0d ORDER for one swap", class_total(CLASS_ORDER, 0)));
    endtask

    task test_late_past_timeout();
      outstanding_limit[1] = 160;
      fork
        run_traffic("late_past_timeout", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          for (int p = 0; p < 2; p++) arm_fault(p, FAULT_LATE, 5);
        end
      join
      finish_and_judge();
      for (int p = 0; p < 2; p++) begin
        if (class_total(CLASS_TIMEOUT, p) != class_total(CLASS_LATE, p))
          fail($sformatf("port %0d: %0d TIMEOUT against %0d LATE", p, class_total(CLASS_TIMEOUT, p),
                         class_total(CLASS_LATE, p)));
        if (class_total(CLASS_DUPLICATE, p) != 0) fail($sformatf("port %0d: DUPLICATE on a reused tag", p));
      end
    endtask

    task test_duplicate_delayed();
      soc_settings[0].duplicate_delay_min_ns = 6000;
      soc_settings[0].duplicate_delay_max_ns = 6000;
      fork
        run_traffic("duplicate_delayed", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          arm_fault(0, FAULT_DUPLICATE, 4);
        end
      join
      finish_and_judge();
      if (class_total(CLASS_DUPLICATE, 0) != 4) fail($sformatf("%0d DUPLICATE for 4 duplicates",
                                                               class_total(CLASS_DUPLICATE, 0)));
    endtask

    task test_clock_loss_held();
      logic [31:0] value;

      // a piece lost at the clock stop would shift the trace sample
      trace_enable = 0;

      // the timeout sits above the 20 us hold, so every held request retires by the retrain and none by timeout
      timeout_cycles = 3750;
      soc_settings[0].timeout_ns = timeout_cycles * 40 / 3;
      fork
        run_traffic("clock_loss_held", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          hold_soc_fabric(0, 1);
          wait_time(20 * MICROSECOND);
          read_register(port_register(0, PORT_OUTSTANDING), value);
          $display("[tb_top] %0d requests held in the soc", value);
          stop_soc_clock(0, 2000);
          wait_time(5 * MICROSECOND);
          hold_soc_fabric(0, 0);
        end
      join
      finish_and_judge();
      if (value[8:0] != 9'd128) fail($sformatf("%0d requests held, 128 wanted", value[8:0]));
      if (class_total(CLASS_TIMEOUT, 0) != 0) fail($sformatf("%0d TIMEOUT before the clock loss", class_total(CLASS_TIMEOUT, 0)));
      if (class_total(CLASS_RETRAIN, 0) < 128) fail($sformatf("%0d RETRAIN, 128 held", class_total(CLASS_RETRAIN, 0)));
    endtask

    task test_write_readback();
      foreach (soc_settings[p]) soc_settings[p].latency_max_ns = 5000;
      run_traffic("write_readback", 3000 * MICROSECOND);
      finish_and_judge();
      if (class_total(CLASS_MISCOMPARE, 0) != 0) fail("MISCOMPARE on clean write and read-back");
    endtask

    task test_credit_pool_rate();
      real rate;
      soc_settings[0].latency_min_ns = 200;
      soc_settings[0].latency_max_ns = 400;
      soc_settings[0].split_chance = 0.0;
      sample_shift = 6;
      run_traffic("credit_pool_rate", 10_000 * MICROSECOND);
      rate = real'(engine[0].statistics.requests) / ((run_ended - run_started) / 1.0e12);
      $display("[tb_top] request rate %0.2f M/s against a line rate of %0.1f M/s, pool peak %0d", rate / 1.0e6,
               LINE_RATE_READS / 1.0e6, engine[0].statistics.pool_peak);
      finish_and_judge();
      if (rate < 0.9 * LINE_RATE_READS) fail("request rate below 90% of line rate");
    endtask

    // 128 reads of 64 bytes queue about 50 us on the completion link, so the timeout is raised to 80 us to keep
    // every clean turnaround inside it
    task test_read_write_pass();
      timeout_cycles = 6000;
      soc_settings[0].timeout_ns = timeout_cycles * 40 / 3;
      soc_settings[0].read_latency_ns = 3000;
      soc_settings[0].write_latency_ns = 200;
      run_traffic("read_write_pass", 3000 * MICROSECOND);
      finish_and_judge();
      if (engine[0].statistics.read_write_passes == 0) fail("no read and write passed each other");
      if (class_total(CLASS_ORDER, 0) != 0) fail("ORDER between a read and a write of one ID");
    endtask

    task test_late_sweep_range();
      fork
        run_traffic("late_sweep_range", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          for (int lateness = 2000; lateness <= 30000; lateness += 2000)
            for (int p = 0; p < 2; p++) begin
              engine[p].fault_on_tag(tag_t'(lateness / 1000 + 64 * p), FAULT_LATE, lateness);
            end
        end
      join
      finish_and_judge();
      for (int p = 0; p < 2; p++)
        if (class_total(CLASS_TIMEOUT, p) != class_total(CLASS_LATE, p))
          fail($sformatf("port %0d: %0d TIMEOUT against %0d LATE", p, class_total(CLASS_TIMEOUT, p),
                         class_total(CLASS_LATE, p)));
    endtask

    task test_request_crc_loss();
      fork
        run_traffic("request_crc_loss", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          arm_fault(0, FAULT_CRC_REQUEST_FRAME, 6);
        end
      join
      finish_and_judge();
      if (engine[0].statistics.credits_healed == 0) fail("no credits returned for lost request frames");
    endtask

    task test_write_repair();
      // a piece lost at the clock stop would shift the trace sample
      trace_enable = 0;
      fork
        run_traffic("write_repair", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          arm_fault(0, FAULT_DROP, 3);
          wait_time(5 * MICROSECOND);
          stop_soc_clock(0, 2000);
        end
      join
      finish_and_judge();
      if (class_total(CLASS_MISCOMPARE, 0) != 0) fail("MISCOMPARE after write repair");
    endtask

    task test_small_writes();
      logic [31:0] value;
      int highest = 0;
      soc_settings[0].write_latency_ns = 6000;
      fork
        run_traffic("small_writes", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          repeat (20) begin
            read_register(port_register(0, PORT_OUTSTANDING), value);
            if (int'(value[8:0]) > highest) highest = int'(value[8:0]);
          end
        end
      join
      finish_and_judge();
      $display("[tb_top] %0d sequential 4-byte writes outstanding at most", highest);
      if (highest < 100) fail("sequential 4-byte writes stayed below 100 outstanding");
    endtask

    task test_header_resync();
      fork
        run_traffic("header_resync", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          arm_fault(0, FAULT_HEADER_BIT, 8);
        end
      join
      finish_and_judge();
      if (counters[0].crc_errors < 8 || counters[0].crc_errors > 16)
        fail($sformatf("%0d CRC errors for 8 header faults", counters[0].crc_errors));
    endtask

    // full-length runs, scaled by +length
    task report_rates();
      real seconds = (run_ended - run_started) / 1.0e12;
      foreach (port_used[p]) if (port_used[p])
        $display("[tb_top] port %0d: %0.2f M judged completions/s", p,
                 real'(reference.judged_pieces[p]) / seconds / 1.0e6);
    endtask

    task test_full_rate_reads();
      use_full_outstanding();
      foreach (soc_settings[p]) begin
        soc_settings[p].split_chance = 0.0;
        soc_settings[p].latency_min_ns = 200;
        soc_settings[p].latency_max_ns = 1000;
      end
      sample_shift = 6;
      run_traffic("full_rate_reads", 1000_000 * MICROSECOND);
      report_rates();
      finish_and_judge();
      foreach (port_used[p]) if (port_used[p] &&
          real'(reference.judged_pieces[p]) / ((run_ended - run_started) / 1.0e12) < 20.0e6)
        fail($sformatf("port %0d below 20 M judged completions/s", p));
    endtask

    task run(string name);
      power_up();
      if (errors != 0) return;
      case (name)
        "smoke":               test_smoke();
        "reset_core":          test_reset_core();
        "reset_memory":        test_reset_memory();
        "reset_bridge":        test_reset_bridge();
        "reset_port":          test_reset_port();
        "single_id_burst":     test_single_id_burst();
        "single_id_drop_swap": test_single_id_drop_swap();
        "late_past_timeout":   test_late_past_timeout();
        "duplicate_delayed":   test_duplicate_delayed();
        "clock_loss_held":     test_clock_loss_held();
        "write_readback":      test_write_readback();
        "credit_pool_rate":    test_credit_pool_rate();
        "read_write_pass":     test_read_write_pass();
        "late_sweep_range":    test_late_sweep_range();
        "request_crc_loss":    test_request_crc_loss();
        "write_repair":        test_write_repair();
        "small_writes":        test_small_writes();
        "header_resync":       test_header_resync();
        "full_rate_reads":     test_full_rate_reads();
        default: begin
          bit found = 0;
          run_repair_test(name, found);
          if (!found) run_judge_test(name, found);
          if (!found) run_pins_test(name, found);
          if (!found) run_full_test(name, found);
          if (!found) run_review_test(name, found);
          if (!found) run_coverage_test(name, found);
          if (!found) run_stop_bridge_test(name, found);
          if (!found) run_histogram_test(name, found);
          if (!found) run_log_host_test(name, found);
          if (!found) run_retrain_test(name, found);
          if (!found) run_log_reset_test(name, found);
          if (!found) run_link_status_test(name, found);
          if (!found) run_trace_trigger_test(name, found);
          if (!found) run_stop_calibration_test(name, found);
          if (!found) fail($sformatf("unknown test %s", name));
        end
      endcase
    endtask

    `include "repair_tests.svh"
    `include "judge_tests.svh"
    `include "pins_tests.svh"
    `include "full_tests.svh"
    `include "review_tests.svh"
    `include "coverage_tests.svh"
    `include "stop_bridge_tests.svh"
    `include "histogram_tests.svh"
    `include "log_host_tests.svh"
    `include "retrain_tests.svh"
    `include "log_reset_tests.svh"
    `include "link_status_tests.svh"
    `include "trace_trigger_tests.svh"
    `include "stop_calibration_tests.svh"
  endclass

endpackage
