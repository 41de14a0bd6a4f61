module sdram_capture (
  input  logic        mem_clock,
  input  logic        mem_reset,
  input  logic [31:0] sdram_dq_in,
  output logic        stream_primed,
  output logic [31:0] stream_data
);

  // The read data is taken by the input register of each DQ pin's I/O cell,
  // which shares mem_clock with the write register there. The SDRAM clock
  // leads mem instead, by the phase of mem_forward_clock, so that the read
  // window straddles a mem edge.
  (* syn_useioff *) logic [31:0] captured;

  always_ff @(posedge mem_clock) begin
    captured    <= sdram_dq_in;
    stream_data <= captured;
  end

  // the latency is fixed from here on and the controller measures it by calibration
  always_ff @(posedge mem_clock) begin
    if (mem_reset) stream_primed <= 1'b0;
    else stream_primed <= 1'b1;
  end

endmodule
