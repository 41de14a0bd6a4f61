module commit_fifo #(
  parameter int WIDTH      = 33,
  parameter int DEPTH_LOG2 = 7,
  parameter int ROOM       = 34
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             commit,
  input  logic             rewind,
  output logic             write_room,

  input  logic             read_clock,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // a reset on either side clears both
  logic either_reset;
  logic write_clear;
  logic read_clear;

  assign either_reset = write_reset | read_reset;

  reset_sync write_reset_sync (
    .clock       (write_clock),
    .async_reset (either_reset),
    .reset       (write_clear)
  );

  reset_sync read_reset_sync (
    .clock       (read_clock),
    .async_reset (either_reset),
    .reset       (read_clear)
  );

  pointer_t         read_pointer;
  pointer_t         read_gray;
  pointer_t         published_seen;
  logic             fetch;
  logic             fetched_valid;
  logic [WIDTH-1:0] fetched_data;
  logic             advance;

  // write side
  pointer_t write_pointer;
  pointer_t committed_pointer;
  pointer_t published_pointer;
  pointer_t published_gray;
  pointer_t read_gray_seen;
  pointer_t used;
  logic     write_enable;

  bit_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign used         = write_pointer - from_gray(read_gray_seen);
  assign write_enable = write_valid && !write_clear;

  // The published pointer climbs one entry a cycle towards the commit point
  // so that only one bit of its gray code changes per write clock.
  always_ff @(posedge write_clock or posedge write_clear) begin
    if (write_clear) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
      published_pointer <= '0;
      published_gray    <= '0;
      write_room        <= 1'b0;
    end else begin
      if (rewind) write_pointer <= committed_pointer;
      else if (write_enable) write_pointer <= write_pointer + 1'b1;
      if (commit) committed_pointer <= write_enable ? write_pointer + 1'b1 : write_pointer;
      if (published_pointer != committed_pointer) begin
        published_pointer <= published_pointer + 1'b1;
        published_gray    <= to_gray(published_pointer + 1'b1);
      end
      write_room <= used <= pointer_t'(DEPTH - ROOM - 2);
    end
  end

  // read side
  bit_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
    .clock    (read_clock),
    .data_in  (published_gray),
    .data_out (published_seen)
  );

  // RAM output register, then the read register
  assign advance = fetched_valid && (!read_valid || read_ready);
  assign fetch   = read_gray != published_seen && (!fetched_valid || advance);

  always_ff @(posedge read_clock or posedge read_clear) begin
    if (read_clear) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      fetched_valid <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
      if (fetch) fetched_valid <= 1'b1;
      else if (advance) fetched_valid <= 1'b0;
      if (advance) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clock) begin
    if (advance) read_data <= fetched_data;
  end

  // storage
  // The frames are kept in LUT RAM. A block RAM would put the receive clock on
  // a DP16KD, and a global that drives block RAM must come from the eight
  // that are shared with the core, memory and bridge clocks.
  (* ram_style = "distributed" *)
  logic [WIDTH-1:0] storage [DEPTH];

  always_ff @(posedge write_clock) begin
    if (write_enable) storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge read_clock) begin
    if (fetch) fetched_data <= storage[read_pointer[DEPTH_LOG2-1:0]];
  end

endmodule
