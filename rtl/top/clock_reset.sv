module clock_reset #(
  parameter int POWER_ON_CYCLES      = 256,
  parameter int FORWARD_PHASE_STEPS  = 0,
  parameter int TRANSMIT_PHASE_STEPS = 0
) (
  input  logic       osc_clock,
  input  logic       bridge_clock,

  output logic       power_on_reset,

  output logic [3:0] tx_eclk,
  output logic [3:0] tx_sclk,
  output logic [3:0] tx_reset,

  output logic       mem_clock,
  output logic       mem_reset,
  output logic       mem_pin_reset,
  output logic       mem_forward_clock,
  input  logic       memory_reset_request,

  output logic       core_clock,
  output logic       core_reset,
  output logic       core_power_on_reset,
  input  logic       core_reset_request,
  output logic [2:0] core_pll_locked,

  output logic       bridge_reset
);

  localparam int VCO_STEPS_PER_CYCLE = 8;
  localparam int FORWARD_COARSE      = FORWARD_PHASE_STEPS / VCO_STEPS_PER_CYCLE;
  localparam int FORWARD_FINE        = FORWARD_PHASE_STEPS % VCO_STEPS_PER_CYCLE;
  localparam int TRANSMIT_COARSE     = TRANSMIT_PHASE_STEPS / VCO_STEPS_PER_CYCLE;
  localparam int TRANSMIT_FINE       = TRANSMIT_PHASE_STEPS % VCO_STEPS_PER_CYCLE;
  localparam int COUNT_BITS          = $clog2(POWER_ON_CYCLES + 1);

  // power-on reset
  // the count and the reset start from their configured values, because
  // nothing else exists to reset them.
  /* verilator lint_off PROCASSINIT */
  logic [COUNT_BITS-1:0] power_on_count = '0;
  logic                  power_on = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clock) begin
    if (power_on_count != COUNT_BITS'(POWER_ON_CYCLES)) power_on_count <= power_on_count + 1'b1;
    power_on <= power_on_count != COUNT_BITS'(POWER_ON_CYCLES);
  end

  assign power_on_reset = power_on;

  // PLL_L with an 800 MHz VCO
  // sites are fixed with BEL because nextpnr ignores LOC on PLLs. PLL_L must
  // sit at the upper left to take the oscillator on its dedicated input. The
  // loop filter attributes are the ones ecppll writes, because the bitstream
  // otherwise leaves the charge pump and filter at zero.
  logic left_eclk;
  logic left_sclk_source;
  logic forward_source;
  logic left_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (8),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (8),
    .CLKOS_CPHASE  (7 + TRANSMIT_COARSE),
    .CLKOS_FPHASE  (TRANSMIT_FINE),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS2_CPHASE (5),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (6),
    .CLKOS3_CPHASE (5 + FORWARD_COARSE),
    .CLKOS3_FPHASE (FORWARD_FINE)
  ) pll_left (
    .CLKI (osc_clock), .CLKFB (1'b0), .RST (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (left_eclk), .CLKOS (left_sclk_source), .CLKOS2 (mem_clock), .CLKOS3 (forward_source),
    .LOCK (left_locked), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // PLL_R with an 800 MHz VCO
  logic right_eclk;
  logic right_sclk_source;
  logic right_locked;

  (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (8),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (4),
    .CLKOP_CPHASE (3),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (8),
    .CLKOS_CPHASE (7 + TRANSMIT_COARSE),
    .CLKOS_FPHASE (TRANSMIT_FINE)
  ) pll_right (
    .CLKI (osc_clock), .CLKFB (1'b0), .RST (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (right_eclk), .CLKOS (right_sclk_source), .CLKOS2 (), .CLKOS3 (),
    .LOCK (right_locked), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // PLL_C with a 600 MHz VCO
  logic core_locked;

  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (3),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (8),
    .CLKOP_CPHASE (7),
    .CLKOP_FPHASE (0)
  ) pll_core (
    .CLKI (osc_clock), .CLKFB (1'b0), .RST (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (core_clock), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (core_locked), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // global buffers
  // The transmit and forwarded SDRAM clocks drive no block RAM or PLL input, so they
  // can use any of the sixteen globals. They get DCCAs here because nextpnr
  // serves netlist DCCAs after the nets it promotes itself, and so core, mem,
  // bridge and osc are placed first on the eight globals that reach block RAM.
  logic left_sclk;
  logic right_sclk;

  DCCA left_sclk_buffer (
    .CLKI (left_sclk_source),
    .CE   (1'b1),
    .CLKO (left_sclk)
  );

  DCCA right_sclk_buffer (
    .CLKI (right_sclk_source),
    .CE   (1'b1),
    .CLKO (right_sclk)
  );

  DCCA forward_buffer (
    .CLKI (forward_source),
    .CE   (1'b1),
    .CLKO (mem_forward_clock)
  );

  // transmit clocks
  // tx_eclk is the PLL output itself. Each port puts it through the
  // ECLKSYNCB of its own bank, because an edge clock serves one bank only.
  // tx_sclk trails it by TRANSMIT_PHASE_STEPS, which stands in for the
  // ECLKSYNCB and CLKDIVF delay that a divided sclk would have.
  assign tx_eclk = {right_eclk, right_eclk, left_eclk, left_eclk};
  assign tx_sclk = {right_sclk, right_sclk, left_sclk, left_sclk};

  // transmit resets
  logic left_tx_reset;
  logic right_tx_reset;

  reset_sync left_tx_reset_sync (
    .clock       (left_sclk),
    .async_reset (power_on_reset || !left_locked),
    .reset       (left_tx_reset)
  );

  reset_sync right_tx_reset_sync (
    .clock       (right_sclk),
    .async_reset (power_on_reset || !right_locked),
    .reset       (right_tx_reset)
  );

  assign tx_reset = {right_tx_reset, right_tx_reset, left_tx_reset, left_tx_reset};

  // memory resets
  reset_sync mem_reset_sync (
    .clock       (mem_clock),
    .async_reset (power_on_reset || !left_locked || memory_reset_request),
    .reset       (mem_reset)
  );

  // the SDRAM pin registers have their own copy, which the placer can put
  // between the two pin groups, because the shared one sits in the middle
  reset_sync mem_pin_reset_sync (
    .clock       (mem_clock),
    .async_reset (power_on_reset || !left_locked || memory_reset_request),
    .reset       (mem_pin_reset)
  );

  // core reset
  // the request comes from a register that the core reset itself clears,
  // so the hold counter runs on the power-on reset alone.
  logic [4:0] hold_count;
  /* verilator lint_off PROCASSINIT */
  logic       core_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  reset_sync core_reset_sync (
    .clock       (core_clock),
    .async_reset (power_on_reset || !core_locked),
    .reset       (core_power_on_reset)
  );

  always_ff @(posedge core_clock or posedge core_power_on_reset) begin
    if (core_power_on_reset) begin
      hold_count <= '0;
      core_hold  <= 1'b1;
    end else begin
      if (core_reset_request) hold_count <= 5'd16;
      else if (hold_count != '0) hold_count <= hold_count - 1'b1;
      core_hold <= core_reset_request || hold_count > 5'd1;
    end
  end

  assign core_reset = core_hold;

  bit_sync #(.WIDTH(3)) lock_sync (
    .clock    (core_clock),
    .data_in  ({core_locked, right_locked, left_locked}),
    .data_out (core_pll_locked)
  );

  // bridge reset
  reset_sync bridge_reset_sync (
    .clock       (bridge_clock),
    .async_reset (power_on_reset),
    .reset       (bridge_reset)
  );

endmodule
