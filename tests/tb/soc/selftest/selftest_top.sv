`timescale 1ps/1ps

module selftest_top;
  import serenje_pkg::*;
  import tb_pkg::*;
  import soc_pkg::*;
  import selftest_pkg::*;

  localparam int PAIRS = 2;

  logic       soc_clock[PAIRS];
  logic [3:0] soc_lane[PAIRS];
  logic       tester_clock[PAIRS];
  logic [3:0] tester_lane[PAIRS];
  logic       up[PAIRS];

  soc_port_model #(.PORT(0)) soc0 (
    .tx_clock_p(soc_clock[0]), .tx_lane_p(soc_lane[0]),
    .rx_clock_p(tester_clock[0]), .rx_lane_p(tester_lane[0]), .link_up(up[0]));
  soc_port_model #(.PORT(1)) soc1 (
    .tx_clock_p(soc_clock[1]), .tx_lane_p(soc_lane[1]),
    .rx_clock_p(tester_clock[1]), .rx_lane_p(tester_lane[1]), .link_up(up[1]));
  selftest_tester #(.PORT(0)) tester0 (
    .tx_clock_p(tester_clock[0]), .tx_lane_p(tester_lane[0]),
    .rx_clock_p(soc_clock[0]), .rx_lane_p(soc_lane[0]));
  selftest_tester #(.PORT(1)) tester1 (
    .tx_clock_p(tester_clock[1]), .tx_lane_p(tester_lane[1]),
    .rx_clock_p(soc_clock[1]), .rx_lane_p(soc_lane[1]));

  selftest_observer observer = new;
  judge_config      judge_setting = new;
  judge_reference   reference;
  observer_pair     both;
  soc_config        soc_setting[PAIRS];
  tester_config     tester_setting[PAIRS];
  string            test_name;
  int               run_us;
  int               failures;
  int               seed;

  // settings before time 0
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 200;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    for (int p = 0; p < PAIRS; p++) begin
      soc_setting[p] = new;
      tester_setting[p] = new;
      soc_setting[p].seed = 11 + p + 100 * seed;
      tester_setting[p].seed = 21 + p + 100 * seed;
      soc_setting[p].drift_phase = 1.6 * p;
      soc_setting[p].timeout_ns = 40000;
      tester_setting[p].timeout_ns = 40000;
      tester_setting[p].quarantine_ns = 40000;
    end
    soc_setting[1].clock_period_ps = 5000.5;
    soc_setting[1].lane_skew_ps = '{350, 0, 200, 90};
    if ($test$plusargs("no_skew"))
      for (int p = 0; p < PAIRS; p++) soc_setting[p].lane_skew_ps = '{0, 0, 0, 0};
    configure();
    soc0.configuration = soc_setting[0];
    soc1.configuration = soc_setting[1];
    // the bench's reference judge runs beside the tester end, in 75 MHz core cycles
    judge_setting.timeout = longint'(tester_setting[0].timeout_ns * 3 / 40);
    judge_setting.quarantine = longint'(tester_setting[0].quarantine_ns * 3 / 40);
    judge_setting.request_latency = 400000.0;
    judge_setting.completion_latency = 400000.0;
    reference = new(judge_setting);
    both = new(observer, reference);
    soc0.observer = both;
    soc1.observer = both;
    tester0.configuration = tester_setting[0];
    tester1.configuration = tester_setting[1];
    observer.verbose = $test$plusargs("verbose");
    foreach (soc_setting[p]) soc_setting[p].verbose = $test$plusargs("verbose");
  end

  function automatic void configure();
    case (test_name)
      "rate": foreach (soc_setting[p]) begin
        tester_setting[p].write_fraction = 0.0;
        tester_setting[p].length_max = 0;
        soc_setting[p].split_chance = 0.0;
        soc_setting[p].latency_min_ns = 200;
        soc_setting[p].latency_max_ns = 1000;
      end
      "traffic": foreach (soc_setting[p]) begin
        tester_setting[p].write_fraction = 0.4;
        tester_setting[p].length_max = 15;
        soc_setting[p].split_chance = 0.5;
        soc_setting[p].latency_min_ns = 100;
        soc_setting[p].latency_max_ns = 3000;
        soc_setting[p].stall_chance = 0.002;
      end
      "faults": foreach (soc_setting[p]) begin
        tester_setting[p].write_fraction = 0.3;
        tester_setting[p].length_max = 7;
        soc_setting[p].split_chance = 0.3;
        soc_setting[p].set_all_rates(0.002);
        soc_setting[p].set_rate(FAULT_CLOCK_LOSS, 0.0);
        soc_setting[p].set_rate(FAULT_CRC_REQUEST_FRAME, 0.005);
        soc_setting[p].set_rate(FAULT_CRC_COMPLETION_FRAME, 0.002);
        soc_setting[p].set_rate(FAULT_HEADER_BIT, 0.002);
      end
      "resync": foreach (soc_setting[p]) begin
        tester_setting[p].write_fraction = 0.2;
        tester_setting[p].length_max = 15;
        soc_setting[p].set_rate(FAULT_HEADER_BIT, 1.0);
        soc_setting[p].length_word_share = 1.0;
      end
      "credits": foreach (soc_setting[p]) begin
        tester_setting[p].length_max = 3;
        soc_setting[p].set_rate(FAULT_CRC_REQUEST_FRAME, 0.05);
        soc_setting[p].stall_chance = 0.01;
      end
      default: ;
    endcase
  endfunction

  // link-up wait
  task automatic wait_up(int port, int limit_ns, output longint took_ns);
    longint start = $time;
    while (!up[port] && $time - start < longint'(limit_ns) * NANOSECOND) #10ns;
    took_ns = ($time - start) / NANOSECOND;
    if (!up[port]) begin
      $display("FAIL: port %0d link not up after %0d ns", port, limit_ns);
      failures++;
    end
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("FAIL: %s", what);
      failures++;
    end else $display("ok: %s", what);
  endtask

  task automatic drain(int limit_us);
    tester0.engine.cfg.traffic = 0;
    tester1.engine.cfg.traffic = 0;
    for (int i = 0; i < limit_us && (tester0.engine.outstanding > 0 || tester1.engine.outstanding > 0); i++) #1us;
    #2us;
  endtask

  task automatic report_pair(int p);
    tester_engine tester = p == 0 ? tester0.engine : tester1.engine;
    reference.finish($realtime);
    if (p == 0) soc0.report();
    else soc1.report();
    $display("tester %0d: %0d issued, %0d clean, %0d pieces, %0d words compared, %0d frames, %0d bad crc, %0d bad length, %0d retrains, credit stalls %0d",
             p, tester.issued, tester.clean, tester.pieces, tester.words_compared, tester.frames, tester.bad_crc,
             tester.bad_length, tester.retrains, tester.credit_stalls);
    for (int c = 1; c < 16; c++)
      if (tester.record_count[c] > 0 || reference.expected[p].class_count[c] > 0)
        $display("tester %0d: %s records %0d, reference judge predicts %0d", p, class_name(c), tester.record_count[c],
                 reference.expected[p].class_count[c]);
  endtask

  // the bench's reference judge, fed only from the model's reports, must predict what the tester end saw
  task automatic check_reference(int p);
    tester_engine tester = p == 0 ? tester0.engine : tester1.engine;
    int differences = 0;
    longint lost = tester.record_count[CLASS_TIMEOUT] + tester.record_count[CLASS_RETRAIN] -
                   reference.expected[p].class_count[CLASS_TIMEOUT] - reference.expected[p].class_count[CLASS_RETRAIN];

    // requests still on the line at a retrain are retired by the tester end but never reported, and one
    // near its deadline at the retrain may fall either way
    for (int c = 1; c < 16; c++)
      if (c != CLASS_TIMEOUT && c != CLASS_RETRAIN && tester.record_count[c] != reference.expected[p].class_count[c])
        differences++;
    if (lost < 0 || lost > 8) differences++;
    if (tester.record_count[CLASS_RETRAIN] == 0 &&
        tester.record_count[CLASS_TIMEOUT] != reference.expected[p].class_count[CLASS_TIMEOUT]) differences++;
    check(differences == 0, $sformatf("port %0d: reference judge predicts the tester's records", p));
  endtask

  function automatic longint total_records(tester_engine tester);
    longint sum = 0;
    for (int c = 1; c < 16; c++) sum += tester.record_count[c];
    return sum;
  endfunction

  initial begin
    longint took[PAIRS];
    #2;
    $display("selftest %s, %0d us", test_name, run_us);
    for (int p = 0; p < PAIRS; p++) begin
      wait_up(p, 20000, took[p]);
      $display("port %0d up after %0d ns, epoch %0d", p, took[p], p == 0 ? soc0.engine.epoch : soc1.engine.epoch);
    end
    case (test_name)
      "training": run_training();
      "traffic": run_traffic();
      "rate": run_rate();
      "faults": run_faults();
      "credits": run_credits();
      "held": run_held();
      "resync": run_resync();
      default: begin
        $display("FAIL: unknown test %s", test_name);
        failures++;
      end
    endcase
    $display("selftest %s: %s (%0d failures)", test_name, failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

  // training and a clock loss
  task automatic run_training();
    longint took;
    longint stop_at;
    logic [31:0] none[$];
    word_queue_t idle = build_frame(FRAME_DATA, 0, 4'd1, 16'h0, none);
    check(idle.size() == 4 && idle[0] == 16'hFA03 && idle[1] == 16'h0010 && idle[2] == 16'h0000 && idle[3] == 16'hB41F,
          $sformatf("idle frame in epoch 1 is %04h %04h %04h %04h", idle[0], idle[1], idle[2], idle[3]));
    #(run_us * 1us);
    soc1.stop_clock(3000);
    stop_at = $time;
    #3us;
    wait_up(1, 50000, took);
    $display("port 1 retrained %0d ns after its clock returned, epoch %0d", took, soc1.engine.epoch);
    check(took < 50000, "retrain within 50 us of clock return");
    check(soc1.engine.epoch == 4'd2 && soc0.engine.epoch == 4'd1, "port 1 in a new epoch, port 0 undisturbed");
    check(tester0.engine.retrains == 0 && soc0.engine.statistics.retrains == 0, "port 0 never retrained");
    #(run_us * 1us);
    drain(40);
    report_pair(0);
    report_pair(1);
    check(tester0.engine.issued > 0 && tester1.engine.clean > tester1.engine.up_times.size(), "traffic on both ports");
    check(total_records(tester0.engine) == 0, "port 0 judged clean");
    check(tester1.engine.record_count[CLASS_RETRAIN] == total_records(tester1.engine) -
          tester1.engine.record_count[CLASS_STALE_EPOCH], "port 1 records only from the retrain");
  endtask

  // clean mixed traffic
  task automatic run_traffic();
    #(run_us * 1us);
    drain(40);
    for (int p = 0; p < PAIRS; p++) begin
      tester_engine tester = p == 0 ? tester0.engine : tester1.engine;
      soc_engine model = p == 0 ? soc0.engine : soc1.engine;
      report_pair(p);
      check(total_records(tester) == 0, $sformatf("port %0d: no records on clean traffic", p));
      check(tester.clean == tester.issued, $sformatf("port %0d: every request completed clean", p));
      check(model.statistics.split_requests > 0 && model.statistics.passed_older > 0 &&
            model.statistics.read_write_passes > 0,
            $sformatf("port %0d: splits, reordering and read/write passes seen", p));
      check(model.statistics.pool_overflow == 0 && model.statistics.forced_late == 0,
            $sformatf("port %0d: no pool overflow, no forced late", p));
      check(tester.words_compared > 0, $sformatf("port %0d: read data compared", p));
    end
  endtask

  // line rate with 4-byte reads
  task automatic run_rate();
    longint clean_start[PAIRS];
    longint request_start[PAIRS];
    longint start;
    real seconds;
    #20us;
    start = $time;
    clean_start[0] = tester0.engine.clean;
    clean_start[1] = tester1.engine.clean;
    request_start[0] = soc0.engine.statistics.requests;
    request_start[1] = soc1.engine.statistics.requests;
    #(run_us * 1us);
    seconds = real'($time - start) * 1.0e-12;
    for (int p = 0; p < PAIRS; p++) begin
      tester_engine tester = p == 0 ? tester0.engine : tester1.engine;
      soc_engine model = p == 0 ? soc0.engine : soc1.engine;
      real rate = real'(tester.clean - clean_start[p]) / seconds / 1.0e6;
      real request_rate = real'(model.statistics.requests - request_start[p]) / seconds / 1.0e6;
      report_pair(p);
      $display("port %0d: %0.2f M completions/s, %0.2f M requests/s over %0d us", p, rate, request_rate, run_us);
      check(rate >= 22.0, $sformatf("port %0d: completion rate at the 22.2 M/s frame limit", p));
      check(total_records(tester) == 0, $sformatf("port %0d: no records", p));
    end
  endtask

  // every fault kind and its detection
  task automatic run_faults();
    longint found[FAULT_KINDS];
    longint injected[FAULT_KINDS];
    longint false_flags = 0;
    int missed = 0;
    longint clean_total = 0;
    soc0.fault_next(FAULT_UNEXPECTED_TAG);
    #5us;
    for (int f = 0; f < FAULT_KINDS; f++)
      if (fault_t'(f) != FAULT_CLOCK_LOSS && fault_t'(f) != FAULT_UNEXPECTED_TAG) begin
        soc0.fault_next(fault_t'(f), 3);
        soc1.fault_next(fault_t'(f), 3);
      end
    soc1.duplicate_tag(8'd200, 6000);
    for (int i = 0; i < 8; i++) soc0.hold_tag(tag_t'(40 + 20 * i), 2000 + 4000 * i);
    soc1.plan_clock_loss((run_us - 10) * 1000, 2000);
    #(run_us * 1us);
    #40us;
    drain(60);
    #30us;
    for (int p = 0; p < PAIRS; p++) begin
      report_pair(p);
      missed += score(observer, p == 0 ? tester0.engine : tester1.engine, p, 50000 * NANOSECOND, found, injected,
                      false_flags);
      clean_total += p == 0 ? tester0.engine.clean : tester1.engine.clean;
    end
    $display("fault kind                   injected  detected");
    for (int f = 0; f < FAULT_KINDS; f++)
      $display("%-26s %9d %9d", fault_name(f), injected[f], found[f]);
    $display("faults missed %0d, unexplained records %0d, clean completions %0d", missed, false_flags, clean_total);
    for (int p = 0; p < PAIRS; p++) check_reference(p);
    check(missed == 0, "every injected fault detected by the tester end");
    check(false_flags == 0, "no record without a fault behind it");
    for (int f = 0; f < FAULT_KINDS; f++) check(injected[f] > 0, $sformatf("%s injected", fault_name(f)));
  endtask

  // length words hit at the highest rate
  task automatic run_resync();
    #(run_us * 1us);
    drain(60);
    #20us;
    for (int p = 0; p < PAIRS; p++) begin
      tester_engine tester = p == 0 ? tester0.engine : tester1.engine;
      soc_engine model = p == 0 ? soc0.engine : soc1.engine;
      report_pair(p);
      $display("port %0d: %0d length words hit, %0d clean messages lost with a later frame", p,
               model.statistics.injected[FAULT_HEADER_BIT], model.statistics.messages_undelivered);
      check(tester.retrains == model.statistics.predicted_retrains,
            $sformatf("port %0d: %0d retrains, as the model foresaw", p, tester.retrains));
      check(tester.bad_length >= model.statistics.injected[FAULT_HEADER_BIT],
            $sformatf("port %0d: every hit length word seen by the tester end", p));
      check_reference(p);
    end
  endtask

  // request frame loss and credit healing
  task automatic run_credits();
    #(run_us * 1us);
    drain(60);
    for (int p = 0; p < PAIRS; p++) begin
      tester_engine tester = p == 0 ? tester0.engine : tester1.engine;
      soc_engine model = p == 0 ? soc0.engine : soc1.engine;
      report_pair(p);
      $display("port %0d: available credit %0d of %0d, %0d healed, %0d timeouts, pool peak %0d", p,
               tester.available(), tester.pool, model.statistics.credits_healed,
               tester.record_count[CLASS_TIMEOUT], model.statistics.pool_peak);
      check(model.statistics.injected[FAULT_CRC_REQUEST_FRAME] > 0, $sformatf("port %0d: request frames dropped", p));
      check(tester.available() == tester.pool, $sformatf("port %0d: no credit leaked", p));
      check(model.statistics.pool_overflow == 0, $sformatf("port %0d: pool never overflowed", p));
      check(tester.record_count[CLASS_TIMEOUT] == model.statistics.credits_healed,
            $sformatf("port %0d: one timeout per lost request", p));
    end
  endtask

  // requests held across a clock loss
  task automatic run_held();
    longint took;
    soc1.hold_fabric(1);
    #10us;
    $display("port 1: %0d requests held in the pool", soc1.engine.pool.size());
    check(soc1.engine.pool.size() == 128, "128 requests held");
    soc1.stop_clock(2000);
    #2us;
    wait_up(1, 50000, took);
    $display("port 1 back up %0d ns after its clock returned", took);
    soc1.hold_fabric(0);
    #(run_us * 1us);
    drain(60);
    report_pair(1);
    check(tester1.engine.record_count[CLASS_RETRAIN] >= 128, "held requests retired by the retrain");
    check(soc1.engine.statistics.pool_dropped == 128, "the held requests dropped at the READY of the new epoch");
    check(tester1.engine.record_count[CLASS_STALE_EPOCH] == 0, "none of them served after the retrain");
    check(tester1.engine.record_count[CLASS_TIMEOUT] == 0 && tester1.engine.record_count[CLASS_DUPLICATE] == 0,
          "no timeout or duplicate on reused tags");
    check_reference(1);
  endtask

endmodule
