module statistics
  import serenje_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         clear,

  input  logic         done_valid,
  input  id_t          done_id,
  input  op_t          done_op,
  input  logic [31:0]  done_latency,

  input  logic [1:0]   event_valid,
  input  judge_event_t events [2],

  input  logic         read_valid,
  input  logic [9:0]   read_address,
  output logic [31:0]  read_data,
  output logic         read_data_valid
);

  localparam int CLASSES = 13;
  localparam logic [9:0] ERROR_WORD   = 10'(PORT_ERROR_COUNT >> 2);
  localparam logic [9:0] LATENCY_WORD = 10'(PORT_LATENCY >> 2);
  localparam logic [9:0] LOST_WORD    = ERROR_WORD + 10'd16;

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

  // done queue, drained whenever a register read does not need the table
  // every latency read but SUM_HIGH takes a fresh snapshot of its entry, so SUM_HIGH is latched by SUM_LOW
  logic [36:0] done_queue [16];
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [31:0] lost;
  logic [36:0] queue_head;

  assign queue_push = done_valid && (queue_count != 5'd16 || queue_pop);
  assign queue_pop  = queue_count != '0 && !read_refresh;
  assign queue_head = done_queue[queue_read];

  always_ff @(posedge clock) begin
    if (queue_push)
      done_queue[queue_write] <= {done_id, done_op, done_latency};
  end

  always_ff @(posedge clock) begin
    if (queue_push)
      queue_write <= queue_write + 4'd1;
    if (queue_pop)
      queue_read <= queue_read + 4'd1;
    queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    if (done_valid && !queue_push)
      lost <= lost + 32'd1;
    if (reset || clear) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      lost        <= '0;
    end
  end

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
    if (reset || clear)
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
    if (reset || clear)
      high_valid <= '0;
  end

  // verilator lint_off UNUSEDSIGNAL
  // only the class of an event is counted
  judge_event_t first_event;
  judge_event_t second_event;
  // verilator lint_on UNUSEDSIGNAL

  assign first_event  = events[0];
  assign second_event = events[1];

  for (genvar index = 0; index < CLASSES; index++) begin : counter
    logic [1:0] increment;
    logic [4:0] low_sum;

    assign increment      = 2'(event_valid[0] && first_event.record_class == record_class_t'(index))
                          + 2'(event_valid[1] && second_event.record_class == record_class_t'(index));
    assign low_sum        = {1'b0, low[index]} + {3'b000, increment};
    assign waiting[index] = pending[index] != 2'd0;

    always_ff @(posedge clock) begin
      low[index]     <= low_sum[3:0];
      pending[index] <= ((serving && serve == 4'(index)) ? 2'd0 : pending[index]) + 2'(low_sum[4]);
      if (reset || clear) begin
        low[index]     <= '0;
        pending[index] <= '0;
      end
    end
  end

  // register read, two cycles
  logic        read_stage;
  logic        read_stage_latency;
  logic        read_stage_refresh;
  logic        read_stage_error;
  logic        read_stage_lost;
  logic        read_stage_valid_entry;
  logic [2:0]  read_stage_field;
  logic [27:0] read_stage_high;
  logic [2:0]  read_stage_pending;
  logic [1:0]  in_flight;
  logic [3:0]  read_stage_low;
  logic [15:0] snapshot_high;
  latency_t    fresh;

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
      read_stage_valid_entry <= entry_valid[read_entry];
      snapshot_entry         <= read_entry;
      snapshot_valid         <= 1'b1;
    end
    if (read_stage_refresh) snapshot_high <= fresh.sum[47:32];
    if (reset || clear)
      snapshot_valid <= 1'b0;
    if (reset)
      read_stage <= 1'b0;
  end

  // Latency words are selected straight from the RAM output, and only the
  // upper sum is kept for a SUM_HIGH read that follows its SUM_LOW.
  assign fresh = read_stage_valid_entry ? ram_q : EMPTY;

  always_ff @(posedge clock) begin
    read_data_valid <= read_stage;
    read_data       <= '0;
    if (read_stage_error)
      read_data <= {read_stage_high + 28'(read_stage_pending), read_stage_low};
    else if (read_stage_lost)
      read_data <= lost;
    else if (read_stage_latency && !read_stage_refresh)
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

endmodule
