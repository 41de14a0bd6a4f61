module receive_phy (
  input  logic            rx_clock_p,
  input  logic [3:0]      rx_lane_p,
  input  logic            divider_reset,
  input  logic            reset,
  input  logic [3:0]      delay_load_n,
  input  logic [3:0]      delay_move,
  input  logic [3:0]      delay_direction,
  output logic            rx_sclk,
  output logic [3:0][3:0] lane_bits
);

  logic       rx_eclk;
  logic       divided_clock;
  logic [3:0] delayed;

  ECLKSYNCB edge_clock (
    .ECLKI (rx_clock_p),
    .STOP  (1'b0),
    .ECLKO (rx_eclk)
  );

  CLKDIVF divider (
    .CLKI    (rx_eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (divided_clock)
  );

  // The divided clock takes its global through a DCCA of its own. nextpnr
  // hands out globals to netlist DCCAs after the ones it inserts, so the core,
  // memory and bridge clocks are served first from the eight that can also
  // reach block RAM and PLL inputs.
  DCCA global_buffer (
    .CLKI (divided_clock),
    .CE   (1'b1),
    .CLKO (rx_sclk)
  );

  // lane_bits[k][3] is the earliest bit of the cycle
  for (genvar k = 0; k < 4; k++) begin : lane
    // the tap count is kept in fabric, so the limit flag is not used
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF delay (
      .A         (rx_lane_p[k]),
      .LOADN     (delay_load_n[k]),
      .MOVE      (delay_move[k]),
      .DIRECTION (delay_direction[k]),
      .Z         (delayed[k]),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F gearbox (
      .D       (delayed[k]),
      .SCLK    (rx_sclk),
      .ECLK    (rx_eclk),
      .RST     (reset),
      .ALIGNWD (1'b0),
      .Q0      (lane_bits[k][3]),
      .Q1      (lane_bits[k][2]),
      .Q2      (lane_bits[k][1]),
      .Q3      (lane_bits[k][0])
    );
  end

endmodule
