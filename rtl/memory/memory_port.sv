module memory_port #(
  parameter bit READS               = 1'b1,
  parameter bit WRITES              = 1'b1,
  parameter int RESPONSE_DEPTH_LOG2 = 6,
  parameter int WRITE_DEPTH_LOG2    = 5
) (
  input  logic        client_clock,
  // each reset also drives a reset synchronizer on the far side
  /* verilator lint_off SYNCASYNCNET */
  input  logic        client_reset,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [23:0] cmd_address,
  input  logic [3:0]  cmd_length,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  // verilator lint_off UNUSEDSIGNAL
  // left unconnected inside a port built without writes
  input  logic [31:0] wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        rdata_valid,
  output logic [31:0] rdata,
  output logic        rdata_last,
  output logic        done,
  output logic        mem_ready,

  input  logic        mem_clock,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        mem_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        mem_initialised,
  output logic        link_reset,

  output logic        command_valid,
  input  logic        command_pop,
  output logic        command_write,
  output logic [23:0] command_address,
  output logic [3:0]  command_length,

  output logic        write_data_valid,
  output logic [31:0] write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        write_data_pop,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        response_reserve,
  input  logic [4:0]  response_entries,
  output logic [6:0]  response_space,
  input  logic        response_push,
  // verilator lint_off UNUSEDSIGNAL
  // a port without reads takes no response fields
  input  logic        response_has_data,
  input  logic        response_last,
  input  logic [31:0] response_data
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int DEPTH = 1 << RESPONSE_DEPTH_LOG2;

  typedef struct packed {
    logic        write;
    logic [23:0] address;
    logic [3:0]  length;
  } command_t;

  typedef struct packed {
    logic        has_data;
    logic        last;
    logic [31:0] data;
  } response_t;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    SEND
  } shim_state_t;

  // client side resets
  logic mem_link_reset;
  logic initialised_seen;
  logic shim_reset;

  reset_sync mem_link_reset_sync (
    .clock       (client_clock),
    .async_reset (mem_reset),
    .reset       (mem_link_reset)
  );

  bit_sync initialised_sync (
    .clock    (client_clock),
    .data_in  (mem_initialised),
    .data_out (initialised_seen)
  );

  // responses leave from registers that already follow the next reset state,
  // so none is seen while mem_ready is low
  logic shim_reset_next;

  assign shim_reset_next = client_reset || mem_link_reset || !initialised_seen;

  always_ff @(posedge client_clock) begin
    shim_reset <= shim_reset_next;
  end

  assign mem_ready = !shim_reset;

  // a write command is queued with its last word, so the controller never
  // waits on a client in the middle of a burst, and the first word may come
  // with the command.
  shim_state_t shim_state;
  command_t    held;
  logic [4:0]  words_left;
  logic        command_write_ready;
  logic        command_push;
  command_t    command_in;
  logic        data_write_ready;
  logic        word_taken;
  logic        last_word;

  // a port built without a direction never accepts a command for it
  logic allowed;

  assign allowed      = cmd_write ? WRITES : READS;
  assign cmd_ready    = shim_state == IDLE && mem_ready && allowed && (cmd_write || command_write_ready);
  assign wdata_ready  = mem_ready && data_write_ready &&
                        (shim_state == COLLECT || (shim_state == IDLE && cmd_valid && cmd_write && allowed));
  assign word_taken   = wdata_valid && wdata_ready;
  assign last_word    = shim_state == COLLECT && word_taken && words_left == 5'd1;
  assign command_push = (shim_state == IDLE && cmd_valid && !cmd_write && READS && mem_ready) ||
                        (last_word && mem_ready) || (shim_state == SEND && mem_ready);
  assign command_in   = shim_state == IDLE ? command_t'{write: cmd_write, address: cmd_address,
                                                        length: cmd_length} : held;

  always_ff @(posedge client_clock) begin
    case (shim_state)
      IDLE: begin
        if (cmd_valid && cmd_ready && cmd_write) begin
          held       <= '{write: 1'b1, address: cmd_address, length: cmd_length};
          words_left <= 5'(cmd_length) + (word_taken ? 5'd0 : 5'd1);
          shim_state <= word_taken && cmd_length == '0 ? SEND : COLLECT;
        end
      end
      COLLECT: begin
        if (word_taken) begin
          words_left <= words_left - 1'b1;
          if (last_word) shim_state <= command_write_ready ? IDLE : SEND;
        end
      end
      SEND: begin
        if (command_write_ready) shim_state <= IDLE;
      end
      default: shim_state <= IDLE;
    endcase
    if (shim_reset) shim_state <= IDLE;
  end

  // mem side resets
  logic       client_link_reset;
  logic [4:0] settle;

  reset_sync client_link_reset_sync (
    .clock       (mem_clock),
    .async_reset (client_reset),
    .reset       (client_link_reset)
  );

  // hold grants for 16 cycles after the link comes out of reset, so that a
  // pop count sampled before the reset has landed before credits are used.
  always_ff @(posedge mem_clock) begin
    if (mem_reset || client_link_reset) settle <= 5'd16;
    else if (settle != '0) settle <= settle - 1'b1;
    link_reset <= client_link_reset || settle != '0;
  end

  // command queue
  command_t command_out;
  logic     command_seen;

  async_fifo #(
    .WIDTH      ($bits(command_t)),
    .DEPTH_LOG2 (2)
  ) command_fifo (
    .write_clock (client_clock),
    .write_reset (shim_reset),
    .write_valid (command_push),
    .write_data  (command_in),
    .write_ready (command_write_ready),
    .read_clock  (mem_clock),
    .read_reset  (mem_reset),
    .read_valid  (command_seen),
    .read_data   (command_out),
    .read_ready  (command_pop)
  );

  assign command_valid   = command_seen && !link_reset;
  assign command_write   = command_out.write;
  assign command_address = command_out.address;
  assign command_length  = command_out.length;

  // write words
  if (WRITES) begin : write_path
    async_fifo #(
      .WIDTH      (32),
      .DEPTH_LOG2 (WRITE_DEPTH_LOG2)
    ) write_fifo (
      .write_clock (client_clock),
      .write_reset (shim_reset),
      .write_valid (word_taken),
      .write_data  (wdata),
      .write_ready (data_write_ready),
      .read_clock  (mem_clock),
      .read_reset  (mem_reset),
      .read_valid  (write_data_valid),
      .read_data   (write_data),
      .read_ready  (write_data_pop)
    );
  end else begin : no_write_path
    assign data_write_ready = 1'b0;
    assign write_data_valid = 1'b0;
    assign write_data       = '0;
  end

  // responses
  // a write command ends with one response and no data, so a port without
  // reads keeps only a marker per command
  logic      response_seen;
  // verilator lint_off UNUSEDSIGNAL
  // space is reserved before a command is granted, so the queue is never full here
  logic      response_write_ready;
  // verilator lint_on UNUSEDSIGNAL

  if (READS) begin : read_responses
    response_t response_in;
    response_t response_out;

    assign response_in = '{has_data: response_has_data, last: response_last, data: response_data};

    async_fifo #(
      .WIDTH      ($bits(response_t)),
      .DEPTH_LOG2 (RESPONSE_DEPTH_LOG2)
    ) response_fifo (
      .write_clock (mem_clock),
      .write_reset (mem_reset),
      .write_valid (response_push),
      .write_data  (response_in),
      .write_ready (response_write_ready),
      .read_clock  (client_clock),
      .read_reset  (shim_reset),
      .read_valid  (response_seen),
      .read_data   (response_out),
      .read_ready  (1'b1)
    );

    always_ff @(posedge client_clock) begin
      rdata_valid <= response_seen && mem_ready && !shim_reset_next && response_out.has_data;
      rdata       <= response_out.data;
      rdata_last  <= response_out.last;
      done        <= response_seen && mem_ready && !shim_reset_next && response_out.last;
    end
  end else begin : write_responses
    // verilator lint_off UNUSEDSIGNAL
    logic response_out;
    // verilator lint_on UNUSEDSIGNAL

    async_fifo #(
      .WIDTH      (1),
      .DEPTH_LOG2 (RESPONSE_DEPTH_LOG2)
    ) response_fifo (
      .write_clock (mem_clock),
      .write_reset (mem_reset),
      .write_valid (response_push),
      .write_data  (1'b1),
      .write_ready (response_write_ready),
      .read_clock  (client_clock),
      .read_reset  (shim_reset),
      .read_valid  (response_seen),
      .read_data   (response_out),
      .read_ready  (1'b1)
    );

    assign rdata_valid = 1'b0;
    assign rdata       = '0;
    assign rdata_last  = 1'b0;

    always_ff @(posedge client_clock) begin
      done <= response_seen && mem_ready && !shim_reset_next;
    end
  end

  // response credits
  logic [7:0] popped;
  logic [7:0] popped_seen;
  logic [7:0] reserved;
  logic [7:0] used;

  always_ff @(posedge client_clock) begin
    if (client_reset || mem_link_reset) popped <= '0;
    else if (response_seen) popped <= popped + 1'b1;
  end

  value_sync #(
    .WIDTH (8)
  ) popped_sync (
    .source_clock      (client_clock),
    .source_reset      (client_reset || mem_link_reset),
    .source_value      (popped),
    .destination_clock (mem_clock),
    .destination_reset (mem_reset || client_link_reset),
    .destination_value (popped_seen)
  );

  always_ff @(posedge mem_clock) begin
    if (mem_reset || client_link_reset) reserved <= '0;
    else if (response_reserve) reserved <= reserved + 8'(response_entries);
  end


  // a stale count from before a reset shows as more than the depth and blocks
  always_ff @(posedge mem_clock) begin
    used <= reserved - popped_seen;
    if (used > 8'(DEPTH)) response_space <= '0;
    else response_space <= 7'(8'(DEPTH) - used);
  end

endmodule
