module statistics
  import serenje_pkg::*;
#(
  parameter bit HISTOGRAM = 1'b1
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               clear,
  input  logic               class_clear,
  input  time_t              now,

  // verilator lint_off UNUSEDSIGNAL
  // the release 1.0 configuration has no histogram
  input  histogram_control_t histogram_control,
  input  logic [31:0]        histogram_offset,
  input  logic               histogram_clear,
  // verilator lint_on UNUSEDSIGNAL

  input  logic               done_valid,
  input  id_t                done_id,
  input  op_t                done_op,
  input  logic [31:0]        done_latency,

  input  logic [1:0]         event_valid,
  input  judge_event_t       events [2],

  input  logic               read_valid,
  input  logic [9:0]         read_address,
  output logic [31:0]        read_data,
  output logic               read_data_valid
);

  localparam int CLASSES = 13;
  localparam logic [9:0] ERROR_WORD   = 10'(PORT_ERROR_COUNT >> 2);
  localparam logic [9:0] LATENCY_WORD = 10'(PORT_LATENCY >> 2);
  localparam logic [9:0] LOST_WORD    = 10'(PORT_STATISTICS_LOST >> 2);

  // release 1.0 kept 16 done requests, and its configuration keeps them
  localparam int QUEUE_DEPTH = HISTOGRAM ? 64 : 16;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [31:0] minimum;
    logic [31:0] maximum;
    logic [47:0] sum;
    logic [31:0] count;
  } latency_t;

  localparam latency_t EMPTY = {32'hFFFF_FFFF, 32'd0, 48'd0, 32'd0};

  // register read decode
  logic       read_latency;
  logic       read_error;
  logic       read_lost;
  logic [4:0] read_entry;
  logic [2:0] read_field;
  logic [3:0] read_class;
  logic       read_refresh;
  logic       snapshot_valid;
  logic [4:0] snapshot_entry;

  // The request is registered here before its decode, because the register
  // file sends one address to all four ports and the decode of it would
  // otherwise be shared between them and placed across the device. The
  // enable is the port's own, which keeps the four copies apart.
  logic       request;
  logic [9:0] request_address;

  always_ff @(posedge clock) begin
    request <= read_valid && !reset;
    if (read_valid) request_address <= read_address;
  end

  assign read_latency = request && request_address[9:8] == LATENCY_WORD[9:8];
  assign read_refresh = read_latency && !(read_field == 3'(LATENCY_SUM_HIGH) && snapshot_valid
                                          && snapshot_entry == read_entry);
  assign read_error   = request && request_address[9:4] == ERROR_WORD[9:4];
  assign read_lost    = request && request_address == LOST_WORD;
  assign read_entry   = request_address[7:3];
  assign read_field   = request_address[2:0];
  assign read_class   = request_address[3:0];

  // done queue
  (* ram_style = "distributed" *)
  logic [36:0]           done_queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_push;
  logic                  queue_pop;
  logic [31:0]           lost;
  logic [36:0]           queue_head;

  assign queue_push = done_valid && (queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH) || queue_pop);

  always_ff @(posedge clock) begin
    if (queue_push)
      done_queue[queue_write] <= {done_id, done_op, done_latency};
  end

  always_ff @(posedge clock) begin
    if (queue_push)
      queue_write <= queue_write + 1'b1;
    if (queue_pop)
      queue_read <= queue_read + 1'b1;
    queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_pop);
    if (done_valid && !queue_push)
      lost <= lost + 32'd1;
    if (reset || clear) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      lost        <= '0;
    end
  end

  // Error counters: a four-bit count per class in flops, with carries folded into upper bits held in
  // distributed ram one class a cycle. A register read of a counter takes the ram's one read port, and
  // folding pauses for that cycle.
  logic [CLASSES-1:0][3:0]  low;
  logic [CLASSES-1:0][1:0]  pending;
  logic [CLASSES-1:0]       waiting;
  logic [CLASSES-1:0]       high_valid;
  logic [27:0]              high [16];
  logic [3:0]               high_address;
  logic [3:0]               serve;
  logic                     serving;
  logic [1:0]               served_pending;
  logic                     fold_valid;
  logic                     fold_write;
  logic [3:0]               fold_class;
  logic [1:0]               fold_pending;
  logic [27:0]              folded;

  // select a class
  always_comb begin
    serve   = '0;
    serving = |waiting && !read_error;
    for (int index = CLASSES - 1; index >= 0; index--)
      if (waiting[index])
        serve = 4'(index);
    served_pending = '0;
    for (int index = 0; index < CLASSES; index++)
      if (serve == 4'(index))
        served_pending = pending[index];
  end

  // The carries of the selected class are added in the next cycle, to keep the priority select off
  // the ram read and the adder. A register read in that cycle holds the fold, and the carries in
  // flight are added to the value read.
  assign fold_write = fold_valid && !read_error;

  always_ff @(posedge clock) begin
    if (!fold_valid || fold_write) begin
      fold_valid   <= serving;
      fold_class   <= serve;
      fold_pending <= served_pending;
    end
    if (reset || clear || class_clear)
      fold_valid <= 1'b0;
  end

  assign high_address = read_error ? read_class : fold_class;
  assign folded = (high_valid[fold_class] ? high[high_address] : 28'd0) + 28'(fold_pending);

  always_ff @(posedge clock) begin
    if (fold_write)
      high[fold_class] <= folded;
  end

  always_ff @(posedge clock) begin
    if (fold_write)
      high_valid[fold_class] <= 1'b1;
    if (reset || clear || class_clear)
      high_valid <= '0;
  end

  // verilator lint_off UNUSEDSIGNAL
  // only the class and time of an event are looked at
  judge_event_t first_event;
  judge_event_t second_event;
  // verilator lint_on UNUSEDSIGNAL

  assign first_event  = events[0];
  assign second_event = events[1];

  // events stamped before a joint clear
  // after a log clear that also clears the class counts, the counts skip the events that the log
  // builders discard as stamped before the flush, with the same cutoff and the same 2^20 cycles
  time_t       cutoff;
  logic        filtering;
  logic [19:0] filter_left;
  logic [1:0]  event_counted;

  assign event_counted[0] = event_valid[0] && !(filtering && $signed(first_event.time_stamp - cutoff) < 0);
  assign event_counted[1] = event_valid[1] && !(filtering && $signed(second_event.time_stamp - cutoff) < 0);

  always_ff @(posedge clock) begin
    if (filtering) begin
      filter_left <= filter_left - 1'b1;
      if (filter_left == '0)
        filtering <= 1'b0;
    end
    if (class_clear) begin
      cutoff      <= now;
      filtering   <= 1'b1;
      filter_left <= '1;
    end
    if (reset)
      filtering <= 1'b0;
  end

  for (genvar index = 0; index < CLASSES; index++) begin : counter
    logic [1:0] increment;
    logic [4:0] low_sum;

    assign increment      = 2'(event_counted[0] && first_event.record_class == record_class_t'(index))
                          + 2'(event_counted[1] && second_event.record_class == record_class_t'(index));
    assign low_sum        = {1'b0, low[index]} + {3'b000, increment};
    assign waiting[index] = pending[index] != 2'd0;

    always_ff @(posedge clock) begin
      low[index]     <= low_sum[3:0];
      pending[index] <= ((serving && serve == 4'(index)) ? 2'd0 : pending[index]) + 2'(low_sum[4]);
      if (reset || clear || class_clear) begin
        low[index]     <= '0;
        pending[index] <= '0;
      end
    end
  end

  // register read, first stage
  logic        read_stage;
  logic        read_stage_latency;
  logic        read_stage_refresh;
  logic        read_stage_error;
  logic        read_stage_lost;
  logic [2:0]  read_stage_field;
  logic [27:0] read_stage_high;
  logic [2:0]  read_stage_pending;
  logic [1:0]  in_flight;
  logic [3:0]  read_stage_low;
  logic [15:0] snapshot_high;
  logic [31:0] counter_value;

  assign in_flight = (fold_valid && fold_class == read_class) ? fold_pending : 2'd0;

  always_ff @(posedge clock) begin
    read_stage         <= request;
    read_stage_latency <= read_latency;
    read_stage_refresh <= read_refresh;
    read_stage_error   <= read_error && read_class < 4'(CLASSES);
    read_stage_lost    <= read_lost;
    read_stage_field   <= read_field;
    read_stage_high    <= high_valid[read_class] ? high[high_address] : 28'd0;
    read_stage_pending <= '0;
    read_stage_low     <= '0;
    for (int index = 0; index < CLASSES; index++)
      if (read_class == 4'(index)) begin
        read_stage_pending <= 3'(pending[index]) + 3'(in_flight);
        read_stage_low     <= low[index];
      end
    if (read_refresh) begin
      snapshot_entry <= read_entry;
      snapshot_valid <= 1'b1;
    end
    if (reset || clear)
      snapshot_valid <= 1'b0;
    if (reset)
      read_stage <= 1'b0;
  end

  always_comb begin
    counter_value = '0;
    if (read_stage_error)
      counter_value = {read_stage_high + 28'(read_stage_pending), read_stage_low};
    else if (read_stage_lost)
      counter_value = lost;
  end

  if (!HISTOGRAM) begin : latency_only

    // latency table, read-modify-write in three stages with forwarding
    (* ram_style = "block" *)
    latency_t    table_ram [32];
    latency_t    ram_q;
    logic [31:0] entry_valid;
    logic [4:0]  table_address;
    logic        update_read;
    logic [4:0]  update_entry_read;
    logic [31:0] update_latency_read;
    logic        update;
    logic [4:0]  update_entry;
    logic [31:0] update_latency;
    latency_t    stored;
    latency_t    current;
    latency_t    updated;
    logic        last_write;
    logic [4:0]  last_entry;
    latency_t    last_value;
    logic        read_stage_valid_entry;
    latency_t    fresh;

    // the queue drains whenever a register read does not need the table
    assign queue_pop     = queue_count != '0 && !read_refresh;
    assign queue_head    = done_queue[queue_read];
    assign table_address = read_refresh ? read_entry : queue_head[36:32];

    always_ff @(posedge clock) begin
      ram_q <= table_ram[table_address];
    end

    // the block ram output is registered before use, with the write of the cycle before forwarded
    always_ff @(posedge clock) begin
      update_read         <= queue_pop;
      update_entry_read   <= table_address;
      update_latency_read <= queue_head[31:0];
      update              <= update_read;
      update_entry        <= update_entry_read;
      update_latency      <= update_latency_read;
      if (last_write && last_entry == update_entry_read)
        stored <= last_value;
      else if (entry_valid[update_entry_read])
        stored <= ram_q;
      else
        stored <= EMPTY;
      if (reset || clear) begin
        update_read <= 1'b0;
        update      <= 1'b0;
      end
    end

    always_comb begin
      current         = (last_write && last_entry == update_entry) ? last_value : stored;
      updated         = current;
      updated.minimum = (update_latency < current.minimum) ? update_latency : current.minimum;
      updated.maximum = (update_latency > current.maximum) ? update_latency : current.maximum;
      updated.sum     = current.sum + 48'(update_latency);
      updated.count   = current.count + 32'd1;
    end

    always_ff @(posedge clock) begin
      if (update)
        table_ram[update_entry] <= updated;
    end

    always_ff @(posedge clock) begin
      last_write <= update;
      last_entry <= update_entry;
      last_value <= updated;
      if (update)
        entry_valid[update_entry] <= 1'b1;
      if (reset || clear) begin
        last_write  <= 1'b0;
        entry_valid <= '0;
      end
    end

    // every latency read but SUM_HIGH takes a fresh snapshot of its entry, so SUM_HIGH is latched by
    // SUM_LOW. The words are selected straight from the ram output.
    always_ff @(posedge clock) begin
      if (read_refresh) read_stage_valid_entry <= entry_valid[read_entry];
      if (read_stage_refresh) snapshot_high <= fresh.sum[47:32];
    end

    assign fresh = read_stage_valid_entry ? ram_q : EMPTY;

    always_ff @(posedge clock) begin
      read_data_valid <= read_stage;
      read_data       <= counter_value;
      if (read_stage_latency && !read_stage_refresh)
        read_data <= {16'b0, snapshot_high};
      else if (read_stage_latency)
        case (read_stage_field)
          3'(LATENCY_MIN):      read_data <= fresh.minimum;
          3'(LATENCY_MAX):      read_data <= fresh.maximum;
          3'(LATENCY_SUM_LOW):  read_data <= fresh.sum[31:0];
          3'(LATENCY_SUM_HIGH): read_data <= {16'b0, fresh.sum[47:32]};
          3'(LATENCY_COUNT):    read_data <= fresh.count;
          default:              read_data <= '0;
        endcase
      if (reset)
        read_data_valid <= 1'b0;
    end

  end else begin : binned

    // Rows 0 to 31 hold the latency entries across all four lanes. Rows 32 to 159 hold the bins, one
    // bin in each 36-bit lane, where bit 32 marks a lane written since the row became valid.
    typedef struct packed {
      logic       bin;
      logic [6:0] index;
    } row_name_t;

    function automatic logic [7:0] row_address(row_name_t row);
      return row.bin ? 8'(row.index) + 8'd32 : 8'(row.index);
    endfunction

    logic [3:0][35:0] ram_q;
    logic [3:0][35:0] write_data;
    logic [3:0]       write_lanes;
    logic [7:0]       table_address;
    logic [7:0]       write_address;
    logic [31:0]      entry_valid;
    logic [127:0]     bin_valid;

    for (genvar lane = 0; lane < 4; lane++) begin : lanes
      (* ram_style = "block" *)
      logic [35:0] lane_ram [160];

      always_ff @(posedge clock) begin
        ram_q[lane] <= lane_ram[table_address];
        if (write_lanes[lane])
          lane_ram[write_address] <= write_data[lane];
      end
    end

    logic read_bin;
    logic read_stage_bin;

    assign read_bin = request && request_address[9];

    always_ff @(posedge clock) begin
      read_stage_bin <= read_bin;
    end

    // every register read takes a slot ahead of the queue, and a request leaves the queue only when
    // no bin waits for its slot
    logic       bins_empty;
    logic       bin_issue;

    assign queue_pop  = queue_count != '0 && !request && bins_empty;
    assign queue_head = done_queue[queue_read];

    // slot
    logic        issue_read;
    logic        issue_latency;
    logic        issue_increment;
    row_name_t   issue_row;
    logic [1:0]  issue_lane;
    logic        bin_count;
    logic [8:0]  bin_number;

    always_comb begin
      issue_read      = request;
      issue_latency   = 1'b0;
      issue_increment = 1'b0;
      issue_row       = '{bin: 1'b0, index: 7'(queue_head[36:32])};
      issue_lane      = bin_number[1:0];
      if (request) begin
        issue_row  = read_bin ? '{bin: 1'b1, index: request_address[8:2]} : '{bin: 1'b0, index: 7'(read_entry)};
        issue_lane = request_address[1:0];
      end else if (bin_issue) begin
        issue_increment = bin_count;
        issue_row       = '{bin: 1'b1, index: bin_number[8:2]};
      end else begin
        issue_latency = queue_pop;
      end
    end

    assign table_address = row_address(issue_row);

    // capture
    logic        capture_read;
    logic        capture_latency;
    logic        capture_increment;
    row_name_t   capture_row;
    logic [1:0]  capture_lane;
    logic [31:0] capture_value;

    always_ff @(posedge clock) begin
      capture_read      <= issue_read;
      capture_latency   <= issue_latency;
      capture_increment <= issue_increment;
      capture_row       <= issue_row;
      capture_lane      <= issue_lane;
      capture_value     <= queue_head[31:0];
      if (reset || clear) begin
        capture_latency   <= 1'b0;
        capture_increment <= 1'b0;
      end
    end

    // The bin is computed from the latency row's operation in its capture cycle and waits for a slot.
    // A request leaves the queue only while no bin waits, so at most two do.
    logic [8:0]  bin_taken;
    logic        counted;
    logic [1:0]  bins_waiting;
    logic [9:0]  bin_slot [2];

    assign bins_empty = bins_waiting == 2'd0;
    assign bin_issue  = !bins_empty && !request;
    assign {bin_count, bin_number} = bin_slot[0];

    always_ff @(posedge clock) begin
      case ({capture_latency, bin_issue})
        2'b01: begin
          bin_slot[0]  <= bin_slot[1];
          bins_waiting <= bins_waiting - 2'd1;
        end
        2'b10: begin
          bin_slot[bins_waiting[0]] <= {counted, bin_taken};
          bins_waiting <= bins_waiting + 2'd1;
        end
        2'b11: begin
          if (bins_waiting == 2'd1) begin
            bin_slot[0] <= {counted, bin_taken};
          end else begin
            bin_slot[0] <= bin_slot[1];
            bin_slot[1] <= {counted, bin_taken};
          end
        end
        default: ;
      endcase
      if (reset || clear)
        bins_waiting <= '0;
    end

    // the write of the cycle before is forwarded, a whole row for a latency entry and one lane for a bin
    logic        last_write;
    logic        last_fresh;
    row_name_t   last_row;
    logic [1:0]  last_lane;
    latency_t    last_value;

    logic        capture_valid;
    logic        capture_blocked;
    logic        capture_hit;
    latency_t    stored;
    logic        stored_valid;

    // A histogram clear in the capture cycle empties the row being captured, because neither the
    // forwarded write nor the valid bit seen in that cycle outlives the clear. A write that found its
    // row empty wrote all four lanes, so the other lanes of that row read 0 although the ram still
    // returns their old words in this cycle.
    assign capture_valid     = capture_row.bin ? bin_valid[capture_row.index] : entry_valid[capture_row.index[4:0]];
    assign capture_blocked   = histogram_clear && capture_row.bin;
    assign capture_hit       = last_write && last_row == capture_row;

    always_ff @(posedge clock) begin
      if (capture_hit)
        stored <= last_value;
      else if (capture_valid)
        stored <= ram_q;
      else
        stored <= EMPTY;

      stored_valid <= capture_valid && !capture_blocked;
    end

    // update
    logic        update_read;
    logic        update_latency;
    logic        update_increment;
    row_name_t   update_row;
    logic [1:0]  update_lane;
    logic [31:0] update_value;
    logic        update_hit;
    logic        update_write;
    logic        update_fresh;
    latency_t    current;
    latency_t    updated;
    // The bin value is kept as a net of its own. Without that, synthesis folds the increment into the
    // write data of all four lanes and the unit grows by several hundred LUTs.
    (* keep *) logic [31:0] current_bin;
    (* keep *) logic [31:0] bin_value;

    histogram_bins bin_path (
      .clock             (clock),
      .histogram_control (histogram_control),
      .histogram_offset  (histogram_offset),
      .capture_value     (capture_value),
      .capture_entry     (capture_row.index[4:0]),
      .ram_q             (ram_q),
      .capture_lane      (capture_lane),
      .capture_valid     (capture_valid),
      .capture_blocked   (capture_blocked),
      .capture_hit       (capture_hit),
      .last_fresh        (last_fresh),
      .last_lane         (last_lane),
      .bin_taken         (bin_taken),
      .counted           (counted),
      .update_hit        (update_hit),
      .update_lane       (update_lane),
      .update_read       (update_read),
      .current_bin       (current_bin),
      .bin_value         (bin_value)
    );

    always_ff @(posedge clock) begin
      update_read      <= capture_read;
      update_latency   <= capture_latency;
      update_increment <= capture_increment;
      update_row       <= capture_row;
      update_lane      <= capture_lane;
      update_value     <= capture_value;
      if (reset || clear) begin
        update_latency   <= 1'b0;
        update_increment <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      update_hit  <= update_write && !(histogram_clear && update_row.bin) && capture_row == update_row;
      if (reset || clear)
        update_hit <= 1'b0;
    end

    assign update_fresh = !stored_valid && !update_hit;
    assign current      = update_hit ? last_value : stored;

    always_comb begin
      updated         = current;
      updated.minimum = (update_value < current.minimum) ? update_value : current.minimum;
      updated.maximum = (update_value > current.maximum) ? update_value : current.maximum;
      updated.sum     = current.sum + 48'(update_value);
      updated.count   = current.count + 32'd1;
      update_write = update_latency || update_increment
                  || (update_read && update_row.bin && histogram_control.clear_on_read);
    end

    // a bin write covers its own lane, or all four when its row was empty
    always_comb begin
      write_address = row_address(update_row);
      write_lanes   = '0;
      for (int lane = 0; lane < 4; lane++) begin
        write_data[lane] = update_latency ? updated[36 * lane +: 36] : {3'b000, update_lane == 2'(lane), bin_value};
        if (update_write && (update_latency || update_fresh || update_lane == 2'(lane)))
          write_lanes[lane] = 1'b1;
      end
    end

    // A histogram clear lets the write of its cycle reach the ram but drops its valid bit and its
    // forwarding, so that operation counts as one before the clear.
    always_ff @(posedge clock) begin
      last_write <= update_write && !(histogram_clear && update_row.bin);
      last_fresh <= update_fresh;
      last_row   <= update_row;
      last_lane  <= update_lane;
      last_value <= updated;
      if (update_write) begin
        if (update_row.bin)
          bin_valid[update_row.index] <= 1'b1;
        else
          entry_valid[update_row.index[4:0]] <= 1'b1;
      end
      if (histogram_clear)
        bin_valid <= '0;
      if (reset || clear) begin
        last_write  <= 1'b0;
        entry_valid <= '0;
        bin_valid   <= '0;
      end
    end

    // Register reads answer one cycle later than in release 1.0, from the update stage, so that a
    // read sees every operation ahead of it. Counter values wait a cycle to match.
    logic        answer_stage;
    logic        answer_latency;
    logic        answer_refresh;
    logic        answer_bin;
    logic [2:0]  answer_field;
    logic [31:0] answer_counter;

    always_ff @(posedge clock) begin
      answer_stage   <= read_stage;
      answer_latency <= read_stage_latency;
      answer_refresh <= read_stage_refresh;
      answer_bin     <= read_stage_bin;
      answer_field   <= read_stage_field;
      answer_counter <= counter_value;
      if (answer_refresh) snapshot_high <= current.sum[47:32];
      if (reset)
        answer_stage <= 1'b0;
    end

    always_ff @(posedge clock) begin
      read_data_valid <= answer_stage;
      read_data       <= answer_counter;
      if (answer_bin)
        read_data <= current_bin;
      else if (answer_latency && !answer_refresh)
        read_data <= {16'b0, snapshot_high};
      else if (answer_latency)
        case (answer_field)
          3'(LATENCY_MIN):      read_data <= current.minimum;
          3'(LATENCY_MAX):      read_data <= current.maximum;
          3'(LATENCY_SUM_LOW):  read_data <= current.sum[31:0];
          3'(LATENCY_SUM_HIGH): read_data <= {16'b0, current.sum[47:32]};
          3'(LATENCY_COUNT):    read_data <= current.count;
          default:              read_data <= '0;
        endcase
      if (reset)
        read_data_valid <= 1'b0;
    end

`ifndef SYNTHESIS
    // slot rules of the binned pipeline

    // a request leaves the queue only while no bin waits, so at most two bins wait
    assert property (@(posedge clock) disable iff (reset) bins_waiting <= 2'd2)
      else $error("statistics: %0d bins waiting", bins_waiting);

    // the row forward at capture is built for register reads only, so no latency update may follow
    // another two slots behind
    assert property (@(posedge clock) disable iff (reset) update_latency |=> !capture_latency)
      else $error("statistics: latency update two slots behind another");
`endif

  end

endmodule
