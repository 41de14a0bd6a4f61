module record_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH_LOG2 = 9,
  parameter int MANY = 5
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             many,

  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  logic [WIDTH-1:0]      storage [1 << DEPTH_LOG2];
  logic [WIDTH-1:0]      storage_q;
  logic [DEPTH_LOG2:0]   write_pointer;
  logic [DEPTH_LOG2:0]   read_pointer;
  logic [DEPTH_LOG2:0]   stored;
  logic                  fetch;
  logic                  fetched;

  assign stored = write_pointer - read_pointer;
  assign fetch  = (stored != '0) && !fetched && (!read_valid || read_ready);

  always_ff @(posedge clock) begin
    if (write_valid && !full)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    storage_q <= storage[read_pointer[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clock) begin
    if (write_valid && !full)
      write_pointer <= write_pointer + 1'b1;
    if (fetch)
      read_pointer <= read_pointer + 1'b1;
    fetched <= fetch;
    many    <= stored >= (DEPTH_LOG2 + 1)'(MANY);
    // full is registered and set one entry early, which covers the write of this cycle
    full    <= stored >= (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - 1);
    if (read_valid && read_ready)
      read_valid <= 1'b0;
    if (fetched) begin
      read_valid <= 1'b1;
      read_data  <= storage_q;
    end
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetched       <= 1'b0;
      read_valid    <= 1'b0;
      many          <= 1'b0;
      full          <= 1'b0;
    end
  end

endmodule
