`timescale 1ns/1ps

module judge_dev_bench;
  import serenje_pkg::*;

  logic clock = 1'b0;
  always #5 clock = !clock;

  logic         reset = 1'b1;
  time_t        now = '0;
  logic [31:0]  completion_data = '0;
  logic         completion_valid = 1'b0;
  logic         completion_first = 1'b0;
  logic         completion_last = 1'b0;
  logic         malformed_pulse = 1'b0;
  epoch_t       epoch = 4'd1;
  logic         link_up = 1'b0;
  logic         link_down_pulse = 1'b0;
  logic         offer_valid;
  tag_t         offer_tag;
  gen_t         offer_gen;
  logic         issue_valid = 1'b0;
  logic         issue_ready;
  op_t          issue_op = OP_READ;
  id_t          issue_id = '0;
  logic [3:0]   issue_length = '0;
  logic [31:0]  issue_address = '0;
  logic [31:0]  issue_seed = '0;
  logic [1:0]   issue_repair_attempt = '0;
  logic [1:0]   issue_repair_cuts = '0;
  logic         retire_valid;
  op_t          retire_op;
  logic [31:0]  retire_address;
  logic [3:0]   retire_length;
  logic         retire_error;
  logic         retire_retrain;
  logic         retire_exhausted;
  logic         repair_valid;
  logic         repair_ready = 1'b1;
  id_t          repair_id;
  logic [31:0]  repair_address;
  logic [3:0]   repair_length;
  logic [31:0]  repair_seed;
  logic [1:0]   repair_attempt;
  logic [1:0]   repair_cuts;
  logic         repair_failed;
  logic [1:0]   event_valid;
  judge_event_t events [2];
  logic         done_valid;
  id_t          done_id;
  op_t          done_op;
  logic [31:0]  done_latency;
  logic [8:0]   outstanding_limit = 9'd128;
  logic [31:0]  timeout = 32'd400;
  logic [31:0]  quarantine = 32'd1000;
  logic         table_ready;
  logic [8:0]   live_count;
  logic [31:0]  issued;
  logic [31:0]  completed;

  scoreboard dut (.*);

  always @(posedge clock) now <= reset ? '0 : now + 1'b1;

  // records by class
  int seen [16];
  int errors = 0;
  int repairs = 0;
  judge_event_t last_record;
  time_t issued_at;
  int flush_timeouts = 0;
  int ready_drops = 0;
  bit quiet = 1'b0;
  int repair_attempts [$];
  int repair_cut_counts [$];
  logic [31:0] failed_detail;
  int retrain_retirements = 0;
  int stale_primaries = 0;

  // The engine stops on retire_exhausted alone, so it must match the retirement it stands for. Writes of this
  // bench use an address each, which keys the attempt and cut count they were issued with.
  int issued_attempt [logic [31:0]];
  int issued_cuts [logic [31:0]];

  always @(posedge clock)
    if (!reset) begin
      bit attempt_ended;
      int attempt, cuts;
      attempt = issued_attempt.exists(retire_address) ? issued_attempt[retire_address] : 0;
      cuts = issued_cuts.exists(retire_address) ? issued_cuts[retire_address] : 0;
      attempt_ended = retire_retrain ? attempt != 0 && cuts == 3 : attempt == 3;
      if (retire_exhausted != (retire_valid && retire_error && retire_op == OP_WRITE && attempt_ended)) begin
        $display("ERROR %0d: retire_exhausted %b does not match the retirement", now, retire_exhausted);
        errors++;
      end
    end

  always @(posedge clock) if (!reset) begin
    for (int k = 0; k < 2; k++)
      if (event_valid[k]) begin
        seen[events[k].record_class]++;
        last_record = events[k];
        if (events[k].record_class == CLASS_REPAIR_FAILED) failed_detail = events[k].detail_b;
        if (events[k].record_class == CLASS_TIMEOUT) timeout_stamps.push_back(events[k].time_stamp);
        if (!quiet)
          $display("%0d: %s%s tag %0d gen %0d id %0d offset %0d a %08h b %08h t %0d", now,
                   events[k].record_class.name(), events[k].primary ? "" : " secondary", events[k].tag,
                   events[k].gen, events[k].id, events[k].offset, events[k].detail_a, events[k].detail_b,
                   events[k].time_stamp);
      end
    if (repair_valid && repair_ready) begin
      repairs++;
      repair_attempts.push_back(int'(repair_attempt));
      repair_cut_counts.push_back(int'(repair_cuts));
    end
    if (retire_valid && retire_error && retire_retrain) retrain_retirements++;
    for (int k = 0; k < 2; k++)
      if (event_valid[k] && events[k].record_class == CLASS_STALE_EPOCH && events[k].primary) stale_primaries++;
    if (issue_valid && issue_ready) issued_at = now;

    // only the inside shows that the flush (kind 4) decided a timeout
    if (dut.stage_c.kind == 3'd4 && dut.slot[0].valid && dut.slot[0].record_class == CLASS_TIMEOUT)
      flush_timeouts++;
    if (dut.flushing && !table_ready) ready_drops++;
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  task automatic issue(op_t op, id_t id, int length, logic [31:0] address, logic [31:0] seed,
                       output tag_t tag, output gen_t gen, input int attempt = 0, input int cuts = 0);
    while (!offer_valid) @(posedge clock);
    @(negedge clock);
    issue_valid = 1'b1;
    issue_repair_attempt = 2'(attempt);
    issue_repair_cuts = 2'(cuts);
    if (op == OP_WRITE) begin
      issued_attempt[address] = attempt;
      issued_cuts[address] = cuts;
    end
    issue_op = op;
    issue_id = id;
    issue_length = 4'(length);
    issue_address = address;
    issue_seed = seed;
    tag = offer_tag;
    gen = offer_gen;
    do @(posedge clock); while (!issue_ready);
    @(negedge clock);
    issue_valid = 1'b0;
    issue_repair_attempt = '0;
    issue_repair_cuts = '0;
  endtask

  task automatic link_down();
    @(negedge clock);
    link_down_pulse = 1'b1;
    link_up = 1'b0;
    @(negedge clock);
    link_down_pulse = 1'b0;
  endtask

  task automatic expect_attempts(string what, int wanted [$]);
    repair_attempts.sort();
    if (repair_attempts != wanted) begin
      $display("FAIL %s: repair attempts %p, %p expected", what, repair_attempts, wanted);
      errors++;
    end
  endtask

  // one completion message, words back to back
  task automatic piece(tag_t tag, gen_t gen, op_t op, int offset, int words, bit last, logic [31:0] address,
                       logic [31:0] seed, int corrupt = -1, status_t status = STATUS_OKAY,
                       epoch_t piece_epoch = 4'd1);
    completion_header_t header;
    header = '0;
    header.message = MESSAGE_COMPLETION;
    header.op = op;
    header.length = op == OP_WRITE ? 4'd0 : 4'(words - 1);
    header.offset = 4'(offset);
    header.last = last;
    header.status = status;
    header.gen = gen;
    header.epoch = piece_epoch;
    header.tag = tag;
    @(negedge clock);
    completion_valid = 1'b1;
    completion_first = 1'b1;
    completion_last = op == OP_WRITE;
    completion_data = header;
    if (op == OP_READ)
      for (int i = 0; i < words; i++) begin
        @(negedge clock);
        completion_first = 1'b0;
        completion_last = i == words - 1;
        completion_data = payload_word(seed, address + 32'(offset + i)) ^ (i == corrupt ? 32'h1 : 32'h0);
      end
    @(negedge clock);
    completion_valid = 1'b0;
    completion_first = 1'b0;
    completion_last = 1'b0;
  endtask

  task automatic expect_count(string what, record_class_t record_class, int count);
    if (seen[record_class] != count) begin
      $display("FAIL %s: %0d %s records, %0d expected", what, seen[record_class], record_class.name(), count);
      errors++;
    end
  endtask

  task automatic clear_counts();
    foreach (seen[i]) seen[i] = 0;
    timeout_stamps = {};
  endtask

  tag_t tags [8];
  gen_t gens [8];
  time_t deadlines [2];
  time_t timeout_stamps [$];

  initial begin
    idle(4);
    reset = 1'b0;
    while (!table_ready) @(posedge clock);
    link_up = 1'b1;
    idle(2);

    // clean read in one piece, then a write
    clear_counts();
    issue(OP_READ, 4'd1, 3, 32'h100, 32'h1234, tags[0], gens[0]);
    issue(OP_WRITE, 4'd1, 0, 32'h200, 32'h55, tags[1], gens[1]);
    piece(tags[0], gens[0], OP_READ, 0, 4, 1'b1, 32'h100, 32'h1234);
    piece(tags[1], gens[1], OP_WRITE, 0, 1, 1'b1, 32'h200, 32'h55);
    idle(8);
    expect_count("clean", CLASS_TRACE, 2);
    if (completed != 2 || live_count != 0) begin
      $display("FAIL clean: completed %0d live %0d", completed, live_count);
      errors++;
    end

    // same ID reordered: the older request is reported once
    clear_counts();
    issue(OP_READ, 4'd2, 0, 32'h300, 32'h9, tags[0], gens[0]);
    issue(OP_READ, 4'd2, 0, 32'h301, 32'h9, tags[1], gens[1]);
    piece(tags[1], gens[1], OP_READ, 0, 1, 1'b1, 32'h301, 32'h9);
    piece(tags[0], gens[0], OP_READ, 0, 1, 1'b1, 32'h300, 32'h9);
    idle(8);
    expect_count("swap", CLASS_ORDER, 1);
    expect_count("swap", CLASS_TRACE, 1);

    // a repeat of a finished request, and a miscompare
    clear_counts();
    piece(tags[0], gens[0], OP_READ, 0, 1, 1'b1, 32'h300, 32'h9);
    issue(OP_READ, 4'd3, 1, 32'h400, 32'h77, tags[2], gens[2]);
    piece(tags[2], gens[2], OP_READ, 0, 2, 1'b1, 32'h400, 32'h77, 1);
    idle(8);
    expect_count("repeat", CLASS_DUPLICATE, 1);
    expect_count("corrupt", CLASS_MISCOMPARE, 1);
    expect_count("corrupt", CLASS_TRACE, 0);

    // four one-word pieces back to back on one tag, then header-only acks
    clear_counts();
    issue(OP_READ, 4'd4, 3, 32'h500, 32'h3, tags[3], gens[3]);
    for (int i = 0; i < 4; i++) piece(tags[3], gens[3], OP_READ, i, 1, i == 3, 32'h500, 32'h3);
    for (int i = 4; i < 7; i++) issue(OP_WRITE, 4'd5, 0, 32'h600 + 32'(i), 32'h3, tags[i], gens[i]);
    @(negedge clock);
    for (int i = 4; i < 7; i++) begin
      completion_header_t header;
      header = '0;
      header.message = MESSAGE_COMPLETION;
      header.op = OP_WRITE;
      header.last = 1'b1;
      header.gen = gens[i];
      header.epoch = epoch;
      header.tag = tags[i];
      completion_valid = 1'b1;
      completion_first = 1'b1;
      completion_data = header;
      @(negedge clock);
    end
    completion_valid = 1'b0;
    idle(8);
    expect_count("split", CLASS_TRACE, 4);
    expect_count("split", CLASS_GAP_OVERRUN, 0);
    expect_count("split", CLASS_DUPLICATE, 0);

    // a gap, a request left to time out, and one that lands late
    clear_counts();
    issue(OP_READ, 4'd6, 1, 32'h700, 32'h1, tags[0], gens[0]);
    piece(tags[0], gens[0], OP_READ, 1, 1, 1'b1, 32'h700, 32'h1);
    issue(OP_READ, 4'd6, 0, 32'h710, 32'h1, tags[1], gens[1]);
    issue(OP_WRITE, 4'd7, 0, 32'h720, 32'h1, tags[2], gens[2]);
    idle(int'(timeout) + TAGS + 40);
    expect_count("gap", CLASS_GAP_OVERRUN, 1);
    expect_count("dropped", CLASS_TIMEOUT, 2);
    piece(tags[2], gens[2], OP_WRITE, 0, 1, 1'b1, 32'h720, 32'h1);
    idle(8);
    expect_count("late", CLASS_LATE, 1);
    issue(OP_READ, 4'd8, 0, 32'h730, 32'h1, tags[3], gens[3]);
    idle(int'(timeout) + 2);
    piece(tags[3], gens[3], OP_READ, 0, 1, 1'b1, 32'h730, 32'h1);
    idle(8);
    expect_count("late piece", CLASS_LATE, 2);
    expect_count("late piece", CLASS_TIMEOUT, 3);

    // the failed write is repaired once its tag leaves quarantine
    idle(int'(quarantine) + 8 * TAGS + 50);
    if (repairs != 1) begin
      $display("FAIL repair: %0d repair requests, 1 expected", repairs);
      errors++;
    end

    // retrain flush
    clear_counts();
    issue(OP_READ, 4'd9, 0, 32'h800, 32'h1, tags[0], gens[0]);
    issue(OP_WRITE, 4'd9, 0, 32'h810, 32'h1, tags[1], gens[1]);
    @(negedge clock);
    link_down_pulse = 1'b1;
    link_up = 1'b0;
    @(negedge clock);
    link_down_pulse = 1'b0;
    idle(TAGS + 20);
    expect_count("retrain", CLASS_RETRAIN, 2);
    epoch = 4'd2;
    link_up = 1'b1;
    piece(tags[0], gens[0], OP_READ, 0, 1, 1'b1, 32'h800, 32'h1, -1, STATUS_OKAY, 4'd1);
    idle(8);
    expect_count("stale", CLASS_STALE_EPOCH, 1);
    if (live_count != 0) begin
      $display("FAIL retrain: live count %0d", live_count);
      errors++;
    end

    // a flush that meets entries past their deadline times them out as the
    // sweep would, and the request still in time gets RETRAIN
    clear_counts();
    issue(OP_READ, 4'd10, 0, 32'h900, 32'h1, tags[0], gens[0]);
    deadlines[0] = issued_at + timeout;
    issue(OP_WRITE, 4'd10, 0, 32'h910, 32'h1, tags[1], gens[1]);
    deadlines[1] = issued_at + timeout;
    while (now + 1 < deadlines[1]) @(posedge clock);
    issue(OP_READ, 4'd11, 0, 32'h920, 32'h1, tags[2], gens[2]);
    @(negedge clock);
    link_down_pulse = 1'b1;
    link_up = 1'b0;
    @(negedge clock);
    link_down_pulse = 1'b0;
    idle(TAGS + 40);
    expect_count("flush past deadline", CLASS_TIMEOUT, 2);
    expect_count("flush past deadline", CLASS_RETRAIN, 1);
    if (flush_timeouts != 2) begin
      $display("FAIL flush past deadline: %0d timeouts decided by the flush, 2 expected", flush_timeouts);
      errors++;
    end
    foreach (timeout_stamps[i])
      if (timeout_stamps[i] != deadlines[0] && timeout_stamps[i] != deadlines[1]) begin
        $display("FAIL flush past deadline: TIMEOUT stamped %0d, deadlines %0d and %0d", timeout_stamps[i],
                 deadlines[0], deadlines[1]);
        errors++;
      end
    if (ready_drops != 0) begin
      $display("FAIL flush: table_ready low in %0d cycles of the flush", ready_drops);
      errors++;
    end
    epoch = 4'd3;
    link_up = 1'b1;

    // the timed-out write is repaired from its deadline, like any other
    idle(int'(quarantine) + 8 * TAGS + 50);
    if (repairs != 3) begin
      $display("FAIL flush past deadline: %0d repair requests in all, 3 expected", repairs);
      errors++;
    end

    // a retrain cuts the original write and two repairs, and each goes out again under its own number
    clear_counts();
    repair_attempts = {};
    retrain_retirements = 0;
    issue(OP_WRITE, 4'd13, 0, 32'hB00, 32'h2, tags[0], gens[0]);
    issue(OP_WRITE, 4'd13, 0, 32'hB10, 32'h2, tags[1], gens[1], 1);
    issue(OP_WRITE, 4'd13, 0, 32'hB20, 32'h2, tags[2], gens[2], 3);
    link_down();
    idle(TAGS + 20);
    expect_count("retrain cut", CLASS_RETRAIN, 3);
    if (retrain_retirements != 3) begin
      $display("FAIL retrain cut: %0d retirements marked as retrain, 3 expected", retrain_retirements);
      errors++;
    end
    epoch = 4'd4;
    link_up = 1'b1;
    idle(int'(quarantine) + 50);
    expect_count("retrain cut", CLASS_REPAIR_FAILED, 0);
    expect_attempts("retrain cut", '{1, 1, 3});

    // only failures that the SoC caused count, so a third repair that times out still fails
    clear_counts();
    repair_attempts = {};
    retrain_retirements = 0;
    issue(OP_WRITE, 4'd13, 0, 32'hB30, 32'h2, tags[0], gens[0], 2);
    issue(OP_WRITE, 4'd13, 0, 32'hB40, 32'h2, tags[1], gens[1], 3);
    idle(int'(timeout) + int'(quarantine) + 8 * TAGS + 50);
    expect_count("counted failure", CLASS_TIMEOUT, 2);
    expect_count("counted failure", CLASS_REPAIR_FAILED, 1);
    expect_attempts("counted failure", '{3});
    if (retrain_retirements != 0) begin
      $display("FAIL counted failure: %0d timeouts marked as retrain", retrain_retirements);
      errors++;
    end

    // pieces of a gap-retired read that land after a retrain are secondary, as after a RETRAIN
    clear_counts();
    stale_primaries = 0;
    issue(OP_READ, 4'd14, 7, 32'hC00, 32'h6, tags[0], gens[0]);
    piece(tags[0], gens[0], OP_READ, 0, 2, 1'b0, 32'hC00, 32'h6, -1, STATUS_OKAY, epoch);
    piece(tags[0], gens[0], OP_READ, 4, 2, 1'b0, 32'hC00, 32'h6, -1, STATUS_OKAY, epoch);
    idle(8);
    expect_count("gap then retrain", CLASS_GAP_OVERRUN, 1);
    link_down();
    idle(TAGS + 20);
    expect_count("gap then retrain", CLASS_RETRAIN, 0);
    epoch = 4'd5;
    link_up = 1'b1;
    piece(tags[0], gens[0], OP_READ, 6, 2, 1'b1, 32'hC00, 32'h6, -1, STATUS_OKAY, 4'd4);
    piece(tags[0], gens[0], OP_READ, 2, 2, 1'b0, 32'hC00, 32'h6, -1, STATUS_OKAY, 4'd4);
    idle(8);
    expect_count("gap then retrain", CLASS_STALE_EPOCH, 2);
    if (stale_primaries != 0) begin
      $display("FAIL gap then retrain: %0d of the STALE_EPOCH records primary, 0 expected", stale_primaries);
      errors++;
    end

    // a repair already cut three times is cut again, which ends its repairs, while one cut twice goes out again
    clear_counts();
    repair_attempts = {};
    repair_cut_counts = {};
    retrain_retirements = 0;
    issue(OP_WRITE, 4'd13, 0, 32'hB50, 32'h2, tags[0], gens[0], 2, 3);
    issue(OP_WRITE, 4'd13, 0, 32'hB60, 32'h2, tags[1], gens[1], 2, 2);
    link_down();
    idle(TAGS + 20);
    expect_count("fourth cut", CLASS_RETRAIN, 2);
    epoch = 4'd6;
    link_up = 1'b1;
    idle(int'(quarantine) + 50);
    expect_count("fourth cut", CLASS_REPAIR_FAILED, 1);
    expect_attempts("fourth cut", '{2});
    if (repair_cut_counts.size() != 1 || repair_cut_counts[0] != 3 || failed_detail != 32'd4) begin
      $display("FAIL fourth cut: repairs with cut counts %p, REPAIR_FAILED detail_b %0d, {3} and 4 expected",
               repair_cut_counts, failed_detail);
      errors++;
    end

    // The order check reaches 32,767 younger requests of one ID and
    // direction, and one more hides the ORDER of the oldest.
    quiet = 1'b1;
    timeout = 32'd500000;
    for (int younger = 32767; younger <= 32768; younger++) begin
      clear_counts();
      issue(OP_READ, 4'd12, 0, 32'hA00, 32'h5, tags[0], gens[0]);
      for (int i = 0; i < younger; i++) begin
        issue(OP_READ, 4'd12, 0, 32'hA01, 32'h5, tags[1], gens[1]);
        piece(tags[1], gens[1], OP_READ, 0, 1, 1'b1, 32'hA01, 32'h5, -1, STATUS_OKAY, epoch);
      end
      piece(tags[0], gens[0], OP_READ, 0, 1, 1'b1, 32'hA00, 32'h5, -1, STATUS_OKAY, epoch);
      idle(8);
      expect_count($sformatf("%0d younger", younger), CLASS_ORDER, younger < 32768 ? 1 : 0);
      expect_count($sformatf("%0d younger", younger), CLASS_TRACE, younger < 32768 ? younger : younger + 1);
    end
    timeout = 32'd400;
    quiet = 1'b0;

    $display("%s judge_dev %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL judge_dev: no finish");
    $finish;
  end

endmodule
