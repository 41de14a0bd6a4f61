module record_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH_LOG2 = 9,
  parameter int MANY = 5
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             flush,

  input  logic [1:0]       write_valid,
  input  logic [WIDTH-1:0] write_first,
  input  logic [WIDTH-1:0] write_second,
  output logic             room_one,
  output logic             room_two,
  output logic             many,

  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int ROW_BITS = DEPTH_LOG2 - 1;

  // two banks side by side
  // record n is held in bank n mod 2, so the two records of a cycle always
  // go to different banks. write_valid[1] is only set with write_valid[0].
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] stored;
  logic [DEPTH_LOG2:0] free;
  logic                fetch;
  logic                fetched;
  logic [1:0]          accepted;
  logic [ROW_BITS-1:0] write_row;
  logic [ROW_BITS-1:0] bank_row [2];
  logic [WIDTH-1:0]    bank_data [2];
  logic [1:0]          bank_write;
  logic [1:0][WIDTH-1:0] bank_q;
  logic                read_bank;

  assign stored = write_pointer - read_pointer;
  assign free   = (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2) - stored;
  assign fetch  = write_pointer != read_pointer && !fetched && (!read_valid || read_ready);

  assign accepted  = {write_valid[1] && room_two, write_valid[0] && room_one} & {2{!flush}};
  assign write_row = write_pointer[DEPTH_LOG2-1:1];

  assign bank_write[0] = write_pointer[0] ? accepted[1] : accepted[0];
  assign bank_write[1] = write_pointer[0] ? accepted[0] : accepted[1];
  assign bank_row[0]   = write_pointer[0] ? write_row + 1'b1 : write_row;
  assign bank_row[1]   = write_row;
  assign bank_data[0]  = write_pointer[0] ? write_second : write_first;
  assign bank_data[1]  = write_pointer[0] ? write_first : write_second;

  for (genvar b = 0; b < 2; b++) begin : bank
    // the room flags keep the slot being fetched from being written in the
    // same cycle, so the block ram is built without a read-during-write bypass
    (* no_rw_check *)
    logic [WIDTH-1:0] storage [1 << ROW_BITS];

    always_ff @(posedge clock) begin
      if (bank_write[b])
        storage[bank_row[b]] <= bank_data[b];
      bank_q[b] <= storage[read_pointer[DEPTH_LOG2-1:1]];
    end
  end

  always_ff @(posedge clock) begin
    write_pointer <= write_pointer + (DEPTH_LOG2 + 1)'(accepted[0]) + (DEPTH_LOG2 + 1)'(accepted[1]);
    if (fetch)
      read_pointer <= read_pointer + 1'b1;
    read_bank <= read_pointer[0];
    fetched   <= fetch;
    many      <= stored >= (DEPTH_LOG2 + 1)'(MANY);
    // the room flags are registered from this cycle's count, so they leave
    // space for the two records that may be written in this cycle as well
    room_one  <= free >= (DEPTH_LOG2 + 1)'(3);
    room_two  <= free >= (DEPTH_LOG2 + 1)'(4);
    if (read_valid && read_ready)
      read_valid <= 1'b0;
    if (fetched) begin
      read_valid <= 1'b1;
      read_data  <= read_bank ? bank_q[1] : bank_q[0];
    end
    if (reset || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetched       <= 1'b0;
      read_valid    <= 1'b0;
      many          <= 1'b0;
      room_one      <= 1'b1;
      room_two      <= 1'b1;
    end
  end

endmodule
