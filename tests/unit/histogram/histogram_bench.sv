`timescale 1ns / 1ps

module histogram_bench;
  import serenje_pkg::*;

  localparam int BINS = 512;
  localparam logic [9:0] BIN_WORD = 10'(PORT_HISTOGRAM >> 2);
  localparam logic [9:0] LOST_WORD = 10'((PORT_ERROR_COUNT >> 2) + 16);
  localparam longint unsigned FULL = 64'hFFFF_FFFF;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  string test_name;
  int    errors = 0;

  logic               clear = 0;
  logic               class_clear = 0;
  time_t              now = 0;
  histogram_control_t histogram_control = HISTOGRAM_CONTROL_RESET;
  logic [31:0]        histogram_offset = 0;
  logic               histogram_clear = 0;
  logic               done_valid = 0;
  id_t                done_id = 0;
  op_t                done_op = OP_READ;
  logic [31:0]        done_latency = 0;
  logic [1:0]         event_valid = 0;
  judge_event_t       events [2];
  logic               read_valid = 0;
  logic [9:0]         read_address = 0;
  logic [31:0]        read_data;
  logic               read_data_valid;

  statistics dut (.*);

  function automatic void fail(string text);
    errors++;
    if (errors <= 20 || $test$plusargs("all_errors")) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // reference bins
  function automatic int bin_of(longint unsigned latency, longint unsigned offset, int width);
    longint unsigned top = offset + (longint'(510) << width);
    if (latency < offset) return 0;
    if (latency >= top) return 511;
    return 1 + int'((latency - offset) >> width);
  endfunction

  function automatic bit passes(id_t id, op_t op);
    if (!histogram_control.enable) return 0;
    if (histogram_control.match_direction && op != histogram_control.direction) return 0;
    if (histogram_control.match_id && id != histogram_control.id) return 0;
    return 1;
  endfunction

  // Every done request is logged in the order presented, with its bin or -1 when filtered out. The pipeline
  // takes them in that order, so each bin operation (read, read-clear, clear) sits at a cut point n of the
  // log, and cut points never go back. A read may not see a request presented after its own cycle, and must
  // see every one presented STALE_LIMIT cycles before it. The stimulus keeps reads to one in three cycles,
  // so a full queue of 64 drains in under 200.
  localparam int STALE_LIMIT = 256;

  int               done_bin [$];
  int               done_set [$];
  int               done_cycle [$];
  int               cycle = 0;

  // state of the reference at the cursor: counts of the first `cursor` requests, and per bin the value and
  // count at its last reset point
  int               cursor = 0;
  longint unsigned  seen [BINS];
  longint unsigned  base_value [BINS];
  longint unsigned  base_seen [BINS];
  longint unsigned  set_count [32];

  function automatic void reference_reset();
    for (int b = 0; b < BINS; b++) begin
      seen[b] = 0;
      base_value[b] = 0;
      base_seen[b] = 0;
    end
    foreach (set_count[s]) set_count[s] = 0;
    done_bin.delete();
    done_set.delete();
    done_cycle.delete();
    cursor = 0;
  endfunction

  function automatic longint unsigned value_at(int bin);
    longint unsigned value = base_value[bin] + seen[bin] - base_seen[bin];
    return value > FULL ? FULL : value;
  endfunction

  function automatic void advance();
    if (done_bin[cursor] >= 0) seen[done_bin[cursor]]++;
    cursor++;
  endfunction

  function automatic int presented_by(int at_cycle);
    int n = done_cycle.size();
    while (n > 0 && done_cycle[n - 1] > at_cycle) n--;
    return n;
  endfunction

  // find the first cut at or after the cursor that gives the value read, and move there
  function automatic void judge_read(int bin, bit clearing, int issued, longint unsigned value);
    int limit = presented_by(issued);
    int oldest = presented_by(issued - STALE_LIMIT);
    while (cursor < oldest) advance();
    while (value_at(bin) != value && cursor < limit) advance();
    if (value_at(bin) != value) begin
      fail($sformatf("bin %0d read %0d, the reference gives %0d at the latest cut (%0d of %0d requests)", bin, value,
                     value_at(bin), cursor, limit));
      return;
    end
    if (clearing) begin
      base_value[bin] = 0;
      base_seen[bin] = seen[bin];
    end
  endfunction

  // stimulus
  task automatic present_done(id_t id, op_t op, logic [31:0] latency);
    done_valid <= 1'b1;
    done_id <= id;
    done_op <= op;
    done_latency <= latency;
    done_bin.push_back(passes(id, op) ? bin_of(latency, histogram_offset, histogram_control.width) : -1);
    done_set.push_back(2 * int'(id) + int'(op));
    done_cycle.push_back(cycle);
    set_count[2 * int'(id) + int'(op)]++;
  endtask

  // register reads in flight, answered in a fixed time
  int  read_issue [$];
  int  read_bin [$];
  bit  read_clearing [$];
  int  answer_time = -1;
  longint unsigned last_value;
  longint unsigned loose_values [$];
  int  reads_pending = 0;
  bit  judging = 1;

  task automatic present_read(logic [9:0] address);
    read_valid <= 1'b1;
    read_address <= address;
    read_issue.push_back(cycle);
    read_bin.push_back(address >= BIN_WORD ? int'(address - BIN_WORD) : -1);
    read_clearing.push_back(histogram_control.clear_on_read);
    reads_pending++;
  endtask

  // the queue's fill is read through the hierarchy to compare the burst with its bound
  int queue_peak = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (int'(dut.queue_count) > queue_peak) queue_peak = int'(dut.queue_count);
    if (read_data_valid) begin
      if (read_issue.size() == 0) fail("read data without a read");
      else begin
        int issued, bin;
        bit clearing;
        issued = read_issue.pop_front();
        bin = read_bin.pop_front();
        clearing = read_clearing.pop_front();
        if (answer_time < 0) answer_time = cycle - issued;
        else if (cycle - issued != answer_time)
          fail($sformatf("read answered after %0d cycles, earlier ones after %0d", cycle - issued, answer_time));
        last_value = longint'(read_data);
        if (bin >= 0 && judging) judge_read(bin, clearing, issued, last_value);
        else loose_values.push_back(last_value);
        reads_pending--;
      end
    end
  end

  task automatic idle_inputs();
    done_valid <= 1'b0;
    read_valid <= 1'b0;
    histogram_clear <= 1'b0;
    clear <= 1'b0;
  endtask

  task automatic tick();
    @(posedge clock);
    idle_inputs();
  endtask

  task automatic settle();
    repeat (300) tick();
  endtask

  task automatic read_word(logic [9:0] address, output longint unsigned value);
    tick();
    present_read(address);
    tick();
    while (reads_pending > 0) tick();
    value = last_value;
  endtask

  // every bin and COUNT word against the reference, with nothing in flight
  task automatic check_all(string label);
    longint unsigned value;
    int errors_before = errors;
    settle();
    while (cursor < done_bin.size()) advance();
    for (int b = 0; b < BINS; b++) read_word(BIN_WORD + 10'(b), value);
    for (int s = 0; s < 32; s++) begin
      read_word(10'(PORT_LATENCY >> 2) + 10'(8 * s + LATENCY_COUNT), value);
      if (value != (set_count[s] & FULL))
        fail($sformatf("%s: COUNT of set %0d reads %0d, %0d done", label, s, value, set_count[s]));
    end
    read_word(LOST_WORD, value);
    if (value != 0) fail($sformatf("%s: %0d requests lost", label, value));
    $display("%s: %0d requests so far, %0d errors, answer time %0d cycles", label, done_bin.size(), errors - errors_before,
             answer_time);
  endtask

  // random traffic around the bins of the current settings, with reads of the bins beside it
  task automatic random_traffic(int cycles, int done_percent, int read_every, int hot_bins = 0);
    int since_read = 0;
    int hot [$];
    longint unsigned span = longint'(520) << histogram_control.width;
    for (int h = 0; h < hot_bins; h++) hot.push_back($urandom_range(511));
    for (int c = 0; c < cycles; c++) begin
      tick();
      if ($urandom_range(99) < done_percent) begin
        longint unsigned latency;
        if ($urandom_range(19) == 0) latency = $urandom();
        else if (hot_bins > 0) begin
          int bin = hot[$urandom_range(hot_bins - 1)];
          latency = histogram_offset + (longint'(bin - 1) << histogram_control.width);
          if (bin == 0) latency = histogram_offset - 1;
          if (bin == 511) latency = histogram_offset + (longint'(510) << histogram_control.width);
          latency += $urandom_range((1 << histogram_control.width) - 1);
        end else latency = histogram_offset + $urandom_range(32'(span)) - (longint'(5) << histogram_control.width);
        if (latency > FULL) latency = $urandom_range(1000);
        present_done(id_t'($urandom_range(15)), op_t'($urandom_range(1)), 32'(latency));
      end
      since_read++;
      if (read_every > 0 && since_read >= read_every) begin
        int bin = (hot_bins > 0 && $urandom_range(3) != 0) ? hot[$urandom_range(hot_bins - 1)] : $urandom_range(511);
        present_read(BIN_WORD + 10'(bin));
        since_read = 0;
      end
    end
    tick();
  endtask

  function automatic histogram_control_t control(int width, bit clear_on_read = 0, bit match_direction = 0,
                                                  bit match_id = 0, op_t direction = OP_READ, int id = 0);
    histogram_control_t value = HISTOGRAM_CONTROL_RESET;
    value.width = 4'(width);
    value.clear_on_read = clear_on_read;
    value.match_direction = match_direction;
    value.match_id = match_id;
    value.direction = direction;
    value.id = id_t'(id);
    return value;
  endfunction

  // settings change only with nothing in flight, after a clear of the port's bins
  task automatic new_settings(histogram_control_t value, logic [31:0] offset);
    settle();
    tick();
    histogram_clear <= 1'b1;
    tick();
    settle();
    histogram_control <= value;
    histogram_offset <= offset;
    tick();
    while (cursor < done_bin.size()) advance();
    for (int b = 0; b < BINS; b++) begin
      base_value[b] = 0;
      base_seen[b] = seen[b];
    end
  endtask

  // tests
  task automatic test_random();
    for (int phase = 0; phase < 24; phase++) begin
      int width = (phase < 16) ? phase : $urandom_range(15);
      logic [31:0] offset = (phase % 3 == 0) ? 0 : (phase % 3 == 1) ? $urandom_range(5000) : $urandom();
      new_settings(control(width, phase % 2, $urandom_range(3) == 0, $urandom_range(3) == 0,
                           op_t'($urandom_range(1)), $urandom_range(15)), offset);
      random_traffic(3000, 35, 5 + $urandom_range(8));
      check_all($sformatf("phase %0d, k %0d, offset %0d", phase, width, offset));
    end
  endtask

  // back-to-back requests to one bin, with reads and read-clears of it between
  task automatic test_one_bin();
    for (int round = 0; round < 40; round++) begin
      int burst = 20 + $urandom_range(44);
      int read_every = 3 + $urandom_range(5);
      logic [31:0] latency;
      new_settings(control($urandom_range(4), round % 2), $urandom_range(200));
      latency = 32'(histogram_offset) + 32'($urandom_range(2000));
      for (int c = 0; c < burst; c++) begin
        tick();
        present_done(id_t'(c % 3), op_t'(c % 2), latency);
        if (c % read_every == 0) present_read(BIN_WORD + 10'(bin_of(latency, histogram_offset, histogram_control.width)));
      end
      repeat (150) begin
        tick();
        if ($urandom_range(3) == 0) present_read(BIN_WORD + 10'(bin_of(latency, histogram_offset, histogram_control.width)));
      end
      check_all($sformatf("round %0d, burst of %0d", round, burst));
    end
  endtask

  // reads and read-clears of a few hot bins against traffic into them
  task automatic test_read_clear();
    for (int phase = 0; phase < 12; phase++) begin
      new_settings(control($urandom_range(6), 1), $urandom_range(3000));
      random_traffic(5000, 30, 4 + $urandom_range(4), 4);
      check_all($sformatf("read-clear phase %0d", phase));
    end
  endtask

  // worst burst of done requests: 260 write acknowledgements at 40 M/s, eight a frame, with a statistics
  // read every eight cycles
  task automatic test_done_queue_bound();
    longint unsigned value;
    new_settings(control(2, 1), 0);
    queue_peak = 0;
    for (int frame = 0; frame < 33; frame++) begin
      for (int c = 0; c < 15; c++) begin
        tick();
        if (c < 8 && frame * 8 + c < 260) present_done(id_t'(c), OP_WRITE, 32'(300 + $urandom_range(100)));
        if ((frame * 15 + c) % 8 == 0) present_read(BIN_WORD + 10'(76 + $urandom_range(25)));
      end
    end
    check_all("260 acknowledgements at 40 M/s");
    read_word(LOST_WORD, value);
    if (value != 0) fail($sformatf("%0d requests lost in the specified burst", value));
    $display("done queue peak %0d of 64 in the burst", queue_peak);
    if (queue_peak > 51) fail($sformatf("done queue peak %0d, above the bound of 51", queue_peak));
  endtask

  // bin edges, including settings whose upper edges lie past 2^32
  task automatic test_edges();
    int widths [] = '{0, 1, 2, 5, 9, 15, 15, 4, 0};
    longint unsigned offsets [] = '{0, 7, 100, 1000, 123456, 0, 64'hFFFF_F000, 64'hFFFF_FF9C, 64'hFFFF_FFFF};
    foreach (widths[i]) begin
      longint unsigned offset = offsets[i];
      longint unsigned step = longint'(1) << widths[i];
      longint unsigned edges [] = '{offset - 1, offset, offset + step - 1, offset + step, offset + 255 * step,
                                    offset + 510 * step - 1, offset + 510 * step, FULL, 0, 1};
      new_settings(control(widths[i]), 32'(offset));
      foreach (edges[e]) if (edges[e] <= FULL && !(offset == 0 && e == 0)) begin
        tick();
        present_done(id_t'(e), OP_READ, 32'(edges[e]));
      end
      check_all($sformatf("edges of k %0d, offset %0d", widths[i], offset));
    end
  endtask

  // Bins are preloaded through the hierarchy, so that saturation is reached without 2^32 requests. Bin b is
  // lane b mod 4 of row 32 + b / 4, bit 32 of a lane marks it written since its row became valid, and the
  // other lanes of a row that was not valid are cleared first.
  task automatic write_lane(int lane, int row, logic [35:0] word);
    case (lane)
      0: dut.binned.lanes[0].lane_ram[row] = word;
      1: dut.binned.lanes[1].lane_ram[row] = word;
      2: dut.binned.lanes[2].lane_ram[row] = word;
      default: dut.binned.lanes[3].lane_ram[row] = word;
    endcase
  endtask

  task automatic preload(int bin, longint unsigned value);
    int row = bin / 4;
    if (!dut.binned.bin_valid[row]) begin
      for (int lane = 0; lane < 4; lane++) write_lane(lane, 32 + row, '0);
      dut.binned.bin_valid[row] = 1'b1;
    end
    write_lane(bin % 4, 32 + row, {3'b0, 1'b1, 32'(value)});
    base_value[bin] = value;
    base_seen[bin] = seen[bin];
  endtask

  task automatic test_saturation();
    longint unsigned value;
    int targets [] = '{0, 1, 3, 4, 130, 510, 511};
    new_settings(control(2), 40);
    foreach (targets[i]) preload(targets[i], FULL - 5);
    for (int round = 0; round < 3; round++)
      foreach (targets[i]) begin
        longint unsigned latency = (targets[i] == 0) ? 0 : (targets[i] == 511) ? 5000 : 40 + 4 * (targets[i] - 1);
        repeat (4) begin
          tick();
          present_done(4'd3, OP_WRITE, 32'(latency));
        end
      end
    check_all("bins preloaded 5 below the top and counted 12 times");
    foreach (targets[i]) begin
      read_word(BIN_WORD + 10'(targets[i]), value);
      if (value != FULL) fail($sformatf("bin %0d reads %0d after saturating", targets[i], value));
    end

    // read-clear of a saturated bin, then counting again from 0
    new_settings(control(2, 1), 40);
    preload(130, FULL);
    preload(131, FULL - 1);
    repeat (3) begin
      tick();
      present_done(4'd1, OP_READ, 32'(40 + 4 * 129));
      present_read(BIN_WORD + 10'd130);
      tick();
      present_done(4'd1, OP_READ, 32'(40 + 4 * 130));
    end
    check_all("read-clears of a saturated bin");
  endtask

  // port clear and statistics clear, each with a read in the first cycle after it
  task automatic test_clears();
    longint unsigned value;
    int hot;

    // with nothing in flight the next cycle reads 0 and the latency statistics stay
    new_settings(control(3), 16);
    random_traffic(2000, 40, 0);
    settle();
    while (cursor < done_bin.size()) advance();
    hot = bin_of(16 + 8 * 40, 16, 3);
    tick();
    histogram_clear <= 1'b1;
    tick();
    present_read(BIN_WORD + 10'(hot));
    for (int b = 0; b < BINS; b++) begin
      base_value[b] = 0;
      base_seen[b] = seen[b];
    end
    check_all("port clear at rest");

    // under traffic a port clear cuts the log once, and the requests queued behind it are counted
    for (int round = 0; round < 10; round++) begin
      int clear_cycle, first_after, taken, found = -1;
      longint unsigned counts [BINS];
      new_settings(control(2), 0);
      random_traffic(200 + $urandom_range(300), 45, 0);
      histogram_clear <= 1'b1;
      clear_cycle = cycle;
      tick();
      present_read(BIN_WORD + 10'(30));
      read_bin[read_bin.size() - 1] = -1;
      first_after = cycle;
      loose_values.delete();
      random_traffic(100, 45, 0);
      settle();
      for (int b = 0; b < BINS; b++) begin
        tick();
        present_read(BIN_WORD + 10'(b));
        read_bin[read_bin.size() - 1] = -1;
        tick();
        while (reads_pending > 0) tick();
        counts[b] = last_value;
      end

      // the one cut n at which every bin equals what came after it
      taken = presented_by(clear_cycle);
      for (int n = cursor; n <= taken && found < 0; n++) begin
        longint unsigned after [BINS];
        bit same = 1;
        for (int b = 0; b < BINS; b++) after[b] = 0;
        for (int r = n; r < done_bin.size(); r++) if (done_bin[r] >= 0) after[done_bin[r]]++;
        for (int b = 0; b < BINS; b++) if (after[b] != counts[b]) same = 0;

        // the read in the first cycle after the clear sees only what came after the cut and before the read
        if (same) begin
          longint unsigned early = 0;
          bit matched = (loose_values[0] == 0);
          for (int r = n; r < presented_by(first_after); r++) if (done_bin[r] == 30) begin
            early++;
            if (early == loose_values[0]) matched = 1;
          end
          if (matched) found = n;
        end
      end
      if (found < 0) fail($sformatf("round %0d: no single cut between requests %0d and %0d gives the bins after the port clear",
                                    round, cursor, taken));
      while (cursor < done_bin.size()) advance();
      for (int b = 0; b < BINS; b++) begin
        base_value[b] = counts[b];
        base_seen[b] = seen[b];
      end
      check_all($sformatf("port clear under traffic, round %0d, cut at request %0d of %0d", round, found, taken));
    end

    // a statistics clear empties the queue, so only requests presented after it are counted
    for (int round = 0; round < 10; round++) begin
      int clear_cycle, kept;
      new_settings(control(2), 0);
      random_traffic(200 + $urandom_range(300), 45, 0);
      clear <= 1'b1;
      clear_cycle = cycle;
      tick();
      present_read(BIN_WORD + 10'(30));
      read_bin[read_bin.size() - 1] = -1;
      tick();
      while (reads_pending > 0) begin
        if ($urandom_range(1)) present_done(id_t'($urandom_range(15)), OP_READ, 32'(100 + $urandom_range(100)));
        tick();
      end
      if (last_value != 0) fail($sformatf("bin 30 reads %0d in the first cycle after a statistics clear", last_value));
      random_traffic(300, 45, 0);
      settle();

      // drop from the reference every request presented up to the clear's cycle
      kept = presented_by(clear_cycle);
      while (cursor < done_bin.size()) advance();
      for (int b = 0; b < BINS; b++) begin
        base_value[b] = 0;
        base_seen[b] = 0;
        seen[b] = 0;
      end
      foreach (set_count[s]) set_count[s] = 0;
      for (int r = kept; r < done_bin.size(); r++) begin
        if (done_bin[r] >= 0) seen[done_bin[r]]++;
        set_count[done_set[r]]++;
      end
      check_all($sformatf("statistics clear under traffic, round %0d", round));
    end
  endtask

  // more than the queue can take: every request counted in both or in PORT_STATISTICS_LOST
  task automatic test_overload();
    longint unsigned value, lost, counted = 0, in_bins = 0;
    new_settings(control(2), 0);
    judging = 0;
    for (int c = 0; c < 3000; c++) begin
      tick();
      present_done(id_t'($urandom_range(15)), op_t'($urandom_range(1)), 32'($urandom_range(2000)));
      if (c % 7 == 0) present_read(BIN_WORD + 10'($urandom_range(511)));
    end
    settle();
    read_word(LOST_WORD, lost);
    for (int s = 0; s < 32; s++) begin
      read_word(10'(PORT_LATENCY >> 2) + 10'(8 * s + LATENCY_COUNT), value);
      counted += value;
    end
    for (int b = 0; b < BINS; b++) begin
      read_word(BIN_WORD + 10'(b), value);
      in_bins += value;
    end
    $display("overload: %0d presented, %0d counted, %0d in the bins, %0d lost", done_bin.size(), counted, in_bins, lost);
    if (lost == 0) fail("one request a cycle lost nothing");
    if (counted != in_bins || counted + lost != done_bin.size())
      fail($sformatf("%0d counted and %0d in the bins, %0d lost of %0d", counted, in_bins, lost, done_bin.size()));
  endtask

  initial begin
    events[0] = '0;
    events[1] = '0;
    reference_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    repeat (4) @(posedge clock);
    reset <= 1'b0;
    repeat (4) @(posedge clock);

    case (test_name)
      "random":           test_random();
      "one_bin":          test_one_bin();
      "read_clear":       test_read_clear();
      "done_queue_bound": test_done_queue_bound();
      "edges":            test_edges();
      "saturation":       test_saturation();
      "clears":           test_clears();
      "overload":         test_overload();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

endmodule
