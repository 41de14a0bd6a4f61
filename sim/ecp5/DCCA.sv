`timescale 1ps/1ps

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  // CE is taken only while the clock is low, so the output never carries
  // a shortened pulse
  logic enabled = 1'b1;

  always @(CLKI or CE) begin
    if (CLKI !== 1'b1) enabled = CE !== 1'b0;
  end

  assign CLKO = CLKI && enabled;

endmodule
