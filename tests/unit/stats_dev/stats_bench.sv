`timescale 1ns / 1ps

module stats_bench;
  import serenje_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  string test_name;
  int    errors = 0;

  logic         clear = 0;
  logic         class_clear = 0;
  time_t        now = 0;
  histogram_control_t histogram_control = HISTOGRAM_CONTROL_RESET;
  logic [31:0]  histogram_offset = 0;
  logic         histogram_clear = 0;
  logic         done_valid = 0;
  id_t          done_id = 0;
  op_t          done_op = OP_READ;
  logic [31:0]  done_latency = 0;
  logic [1:0]   event_valid = 0;
  judge_event_t events [2];
  logic         read_valid = 0;
  logic [9:0]   read_address = 0;
  logic [31:0]  read_data;
  logic         read_data_valid;

  statistics #(.HISTOGRAM(0)) dut (.*);

  // reference
  longint unsigned minimum [32], maximum [32], sum [32], count [32];
  longint unsigned class_count [16];

  function automatic void reference_clear();
    for (int e = 0; e < 32; e++) begin
      minimum[e] = 0; maximum[e] = 0; sum[e] = 0; count[e] = 0;
    end
    for (int c = 0; c < 16; c++) class_count[c] = 0;
  endfunction

  // stimulus settings
  int done_percent = 60;
  int burst_percent = 0;
  int same_id_percent = 50;
  int event_percent = 30;
  int read_gap = 3;

  int pending_reads [$];
  int read_results [$];
  int read_issue_cycle [$];
  int cycle = 0;
  bit checking_reads = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (read_valid)
      read_issue_cycle.push_back(cycle);
    if (read_data_valid) begin
      if (pending_reads.size() == 0) begin
        $display("ERROR read data without a read");
        errors++;
      end else begin
        int issued;
        issued = read_issue_cycle.pop_front();
        void'(pending_reads.pop_front());
        if (cycle - issued != 3) begin
          $display("ERROR read latency %0d", cycle - issued);
          errors++;
        end
        read_results.push_back(int'(read_data));
      end
    end
  end

  task automatic drive(int cycles, bit traffic);
    int since_read = 0;
    for (int c = 0; c < cycles; c++) begin
      @(posedge clock);
      done_valid  <= 1'b0;
      event_valid <= 2'b00;
      read_valid  <= 1'b0;
      if (traffic) begin
        if ($urandom_range(99) < done_percent || $urandom_range(99) < burst_percent) begin
          id_t id;
          op_t op;
          logic [31:0] latency;
          int e;
          id = ($urandom_range(99) < same_id_percent) ? 4'd5 : 4'($urandom_range(15));
          op = op_t'($urandom_range(1));
          latency = ($urandom_range(9) == 0) ? $urandom() : 32'($urandom_range(5000, 30));
          e = int'(id) * 2 + int'(op);
          done_valid <= 1'b1; done_id <= id; done_op <= op; done_latency <= latency;
          if (count[e] == 0 || latency < minimum[e]) minimum[e] = latency;
          if (count[e] == 0 || latency > maximum[e]) maximum[e] = latency;
          sum[e] = (sum[e] + latency) & 48'hFFFF_FFFF_FFFF;
          count[e]++;
        end
        for (int lane = 0; lane < 2; lane++)
          if ($urandom_range(99) < event_percent) begin
            record_class_t k;
            k = record_class_t'($urandom_range(12));
            events[lane] <= '0;
            events[lane].record_class <= k;
            event_valid[lane] <= 1'b1;
            class_count[k]++;
          end
        since_read++;
        if (read_gap > 0 && since_read >= read_gap && pending_reads.size() == 0) begin
          read_valid <= 1'b1;
          read_address <= ($urandom_range(1) == 0) ? 10'(10'h100 + $urandom_range(255)) : 10'(10'h040 + $urandom_range(15));
          pending_reads.push_back(0);
          since_read = 0;
        end
      end
    end
    @(posedge clock);
    done_valid <= 1'b0;
    event_valid <= 2'b00;
    read_valid <= 1'b0;
    repeat (10) @(posedge clock);
  endtask

  task automatic read_word(logic [9:0] address, output logic [31:0] value);
    @(posedge clock);
    read_valid <= 1'b1;
    read_address <= address;
    pending_reads.push_back(0);
    @(posedge clock);
    read_valid <= 1'b0;
    repeat (3) @(posedge clock);
    value = read_results.pop_back();
  endtask

  int deficit;
  int lost_count;

  task automatic compare_all(bit expect_loss = 0);
    logic [31:0] value;
    deficit = 0;
    read_results.delete();
    for (int e = 0; e < 32; e++) begin
      longint unsigned want [5];
      want[0] = (count[e] == 0) ? 32'hFFFF_FFFF : minimum[e]; want[1] = maximum[e]; want[2] = sum[e] & 32'hFFFF_FFFF;
      want[3] = sum[e] >> 32; want[4] = count[e] & 32'hFFFF_FFFF;
      for (int f = 0; f < 5; f++) begin
        read_word(10'(10'h100 + e * 8 + f), value);
        if (f == 4) deficit += int'(want[f]) - int'(value);
        if (value != 32'(want[f]) && !expect_loss) begin
          $display("ERROR entry %0d field %0d: read %h expected %h", e, f, value, 32'(want[f]));
          errors++;
        end
      end
    end
    for (int c = 0; c < 13; c++) begin
      read_word(10'(10'h040 + c), value);
      if (value != 32'(class_count[c])) begin
        $display("ERROR class %0d: read %0d expected %0d", c, value, class_count[c]);
        errors++;
      end
    end
    read_word(10'h050, value);
    lost_count = int'(value);
    $display("lost done updates: %0d", value);
    if (deficit != lost_count) begin
      $display("ERROR count deficit %0d but %0d reported lost", deficit, lost_count);
      errors++;
    end
    if (expect_loss && lost_count == 0) begin
      $display("ERROR overload run lost nothing");
      errors++;
    end
  endtask

  initial begin
    events[0] = '0;
    events[1] = '0;
    reference_clear();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    repeat (4) @(posedge clock);
    reset <= 1'b0;
    repeat (4) @(posedge clock);

    case (test_name)
      "random": begin
        drive(50000, 1);
        compare_all();
      end
      "single_id_burst": begin
        done_percent = 100; same_id_percent = 100; event_percent = 90; read_gap = 0;
        drive(20000, 1);
        compare_all();
      end
      "flush_with_reads", "overload": begin
        // one done every cycle for 160 cycles while the host reads at its own rate, or every third cycle
        done_percent = 100; same_id_percent = 10; read_gap = (test_name == "overload") ? 3 : 12;
        for (int round = 0; round < 20; round++) begin
          drive(160, 1);
          done_percent = 0;
          drive(100, 1);
          done_percent = 100;
        end
        compare_all(test_name == "overload");
      end
      "clear": begin
        drive(5000, 1);
        @(posedge clock);
        clear <= 1'b1;
        @(posedge clock);
        clear <= 1'b0;
        reference_clear();
        drive(3000, 1);
        compare_all();
      end
      "counter_reads": begin
        // a counter read right after a burst of its class meets its carries in every stage of the fold
        for (int round = 0; round < 3000; round++) begin
          record_class_t target, other;
          logic [31:0] value;
          target = record_class_t'($urandom_range(12));
          other  = record_class_t'($urandom_range(12));
          repeat ($urandom_range(40, 1)) begin
            @(posedge clock);
            for (int lane = 0; lane < 2; lane++) begin
              record_class_t k;
              k = $urandom_range(3) == 0 ? other : target;
              events[lane] <= '0;
              events[lane].record_class <= k;
              event_valid[lane] <= 1'b1;
              class_count[k]++;
            end
          end
          @(posedge clock);
          event_valid <= 2'b00;
          repeat ($urandom_range(4)) @(posedge clock);
          read_word(10'(10'h040 + target), value);
          if (value != 32'(class_count[target])) begin
            $display("ERROR round %0d class %0d: read %0d expected %0d", round, target, value,
                     class_count[target]);
            errors++;
          end
        end
        repeat (10) @(posedge clock);
        compare_all();
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

endmodule
