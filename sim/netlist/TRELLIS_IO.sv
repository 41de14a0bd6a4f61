`timescale 1ps/1ps

// yosys' own model compares T with z, which Verilator rejects as a tristate at a top-level pin.
// This one is read before yosys' cells, so Verilator keeps it and drops the second definition.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "INPUT") begin : input_only
    assign B = 1'bz;
  end else begin : driven
    assign B = T ? 1'bz : I;
  end

  assign O = B;

endmodule
