module bit_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // the flops start at their power-up value of zero, so that a four-state simulation does not carry
  // an unknown into the toggle compare of value_sync, where it never clears
  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0]             meta   = '0;
  logic [STAGES-2:0][WIDTH-1:0] settle = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    meta      <= data_in;
    settle[0] <= meta;
    for (int i = 1; i < STAGES - 1; i++) settle[i] <= settle[i-1];
  end

  assign data_out = settle[STAGES-2];

endmodule
