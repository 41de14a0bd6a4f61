module serenje_top #(
  parameter bit GOLDEN        = 1'b0,
  parameter bit FIELD_UPGRADE = 1'b1
) (
  input  logic        osc_clock,

  input  logic [3:0]  rx_clock_p,
  input  logic [15:0] rx_lane_p,
  output logic [3:0]  tx_clock_p,
  output logic [15:0] tx_lane_p,

  output logic        sdram_clock,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_dqm,
  output logic [1:0]  sdram_bank,
  output logic [12:0] sdram_address,
  inout  wire  [31:0] sdram_dq,

  input  logic        bridge_clock,
  inout  wire  [7:0]  bridge_data,
  input  logic        bridge_rxf_n,
  input  logic        bridge_txe_n,
  output logic        bridge_rd_n,
  output logic        bridge_wr_n,
  output logic        bridge_oe_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  output logic [3:0]  led,
  input  logic        trigger_in,
  output logic        trigger_out
);

  // clocks and resets
  logic       power_on_reset;
  logic [3:0] tx_eclk;
  logic [3:0] tx_sclk;
  logic [3:0] tx_reset;
  logic       mem_clock;
  logic       mem_reset;
  logic       mem_pin_reset;
  logic       mem_forward_clock;
  logic       memory_reset_request;
  logic       core_clock;
  logic       core_reset;
  logic       core_power_on_reset;
  logic       core_reset_request;
  logic [2:0] core_pll_locked;
  logic       bridge_reset;

  // phases from the transmit and SDRAM budgets of the interface manual, the
  // SDRAM clock 6 of 48 steps ahead of mem
  clock_reset #(
    .FORWARD_PHASE_STEPS  (42),
    .TRANSMIT_PHASE_STEPS (9)
  ) clocks (
    .osc_clock            (osc_clock),
    .bridge_clock         (bridge_clock),
    .power_on_reset       (power_on_reset),
    .tx_eclk              (tx_eclk),
    .tx_sclk              (tx_sclk),
    .tx_reset             (tx_reset),
    .mem_clock            (mem_clock),
    .mem_reset            (mem_reset),
    .mem_pin_reset        (mem_pin_reset),
    .mem_forward_clock    (mem_forward_clock),
    .memory_reset_request (memory_reset_request),
    .core_clock           (core_clock),
    .core_reset           (core_reset),
    .core_power_on_reset  (core_power_on_reset),
    .core_reset_request   (core_reset_request),
    .core_pll_locked      (core_pll_locked),
    .bridge_reset         (bridge_reset)
  );

  // bidirectional pins
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_release;
  logic [31:0] sdram_dq_in;
  logic [7:0]  bridge_data_out;
  logic        bridge_data_output_enable;
  logic [7:0]  bridge_data_in;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_pin
    BB buffer (
      .I (sdram_dq_out[bit_index]),
      .T (sdram_dq_release[bit_index]),
      .O (sdram_dq_in[bit_index]),
      .B (sdram_dq[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : bridge_data_pin
    BB buffer (
      .I (bridge_data_out[bit_index]),
      .T (!bridge_data_output_enable),
      .O (bridge_data_in[bit_index]),
      .B (bridge_data[bit_index])
    );
  end

  // transmit pins
  // ports 1 and 3 leave through a zero-tap DELAYF. It changes the order in
  // which nextpnr hands out edge clocks, so that the two receive clocks of a
  // side land on ECLK0 in one bank and ECLK1 in the other and can both reach
  // a CLKDIVF. Without it packing fails with "failed to route bank N ECLK1".
  logic [3:0]  tx_clock_serial;
  logic [15:0] tx_lane_serial;

  for (genvar port = 0; port < 4; port++) begin : transmit_pins
    logic [4:0] serial;
    logic [4:0] pin;

    assign serial = {tx_clock_serial[port], tx_lane_serial[4*port +: 4]};
    assign {tx_clock_p[port], tx_lane_p[4*port +: 4]} = pin;

    if (port % 2 == 1) begin : edge_clock_order
      for (genvar lane = 0; lane < 5; lane++) begin : lane_delay
        /* verilator lint_off PINCONNECTEMPTY */
        DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (0)) delay (
          .A (serial[lane]), .LOADN (1'b1), .MOVE (1'b0), .DIRECTION (1'b0), .Z (pin[lane]), .CFLAG ()
        );
        /* verilator lint_on PINCONNECTEMPTY */
      end
    end else begin : direct
      assign pin = serial;
    end
  end

  // status lights
  logic [3:0] link_up;

  assign led = link_up;

  // units
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;

  assign unused = ^{power_on_reset, core_pll_locked};
  /* verilator lint_on UNUSEDSIGNAL */

  sequencer_core #(.GOLDEN(GOLDEN), .FIELD_UPGRADE(FIELD_UPGRADE)) core (
    .core_clock                (core_clock),
    .core_reset                (core_reset),
    .core_power_on_reset       (core_power_on_reset),
    .core_reset_request        (core_reset_request),
    .tx_eclk                   (tx_eclk),
    .tx_sclk                   (tx_sclk),
    .tx_reset                  (tx_reset),
    .mem_clock                 (mem_clock),
    .mem_forward_clock         (mem_forward_clock),
    .mem_reset                 (mem_reset),
    .mem_pin_reset             (mem_pin_reset),
    .memory_reset_request      (memory_reset_request),
    .bridge_clock              (bridge_clock),
    .bridge_reset              (bridge_reset),
    .rx_clock_p                (rx_clock_p),
    .rx_lane_p                 (rx_lane_p),
    .tx_clock_p                (tx_clock_serial),
    .tx_lane_p                 (tx_lane_serial),
    .sdram_clock               (sdram_clock),
    .sdram_cke                 (sdram_cke),
    .sdram_cs_n                (sdram_cs_n),
    .sdram_ras_n               (sdram_ras_n),
    .sdram_cas_n               (sdram_cas_n),
    .sdram_we_n                (sdram_we_n),
    .sdram_bank                (sdram_bank),
    .sdram_address             (sdram_address),
    .sdram_dqm                 (sdram_dqm),
    .sdram_dq_out              (sdram_dq_out),
    .sdram_dq_release          (sdram_dq_release),
    .sdram_dq_in               (sdram_dq_in),
    .bridge_data_in            (bridge_data_in),
    .bridge_data_out           (bridge_data_out),
    .bridge_data_output_enable (bridge_data_output_enable),
    .bridge_rxf_n              (bridge_rxf_n),
    .bridge_txe_n              (bridge_txe_n),
    .bridge_rd_n               (bridge_rd_n),
    .bridge_wr_n               (bridge_wr_n),
    .bridge_oe_n               (bridge_oe_n),
    .flash_cs_n                (flash_cs_n),
    .flash_mosi                (flash_mosi),
    .flash_miso                (flash_miso),
    .trigger_in                (trigger_in),
    .trigger_out               (trigger_out),
    .link_up                   (link_up)
  );

endmodule
