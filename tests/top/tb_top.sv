`timescale 1ps/1ps

`ifndef FLASH_CLOCK
`define FLASH_CLOCK card.core.flash.serial_clock_output.mclk
`endif

module tb_top #(
  parameter bit FIELD_UPGRADE = 1'b1
);
  import serenje_pkg::*;
  import tb_pkg::*;
  import soc_pkg::*;
  import top_pkg::*;

  // board
  logic osc = 1'b0;
  always #20000 osc = !osc;

  wire [PORTS-1:0]      card_tx_clock;
  wire [4*PORTS-1:0]    card_tx_lane;
  wire [PORTS-1:0]      soc_tx_clock;
  wire [4*PORTS-1:0]    soc_tx_lane;
  wire [PORTS-1:0]      soc_link_up;

  wire        sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
  wire [1:0]  sdram_bank;
  wire [12:0] sdram_address;
  wire [31:0] sdram_dq;

  wire        bridge_clock, bridge_rxf_n, bridge_txe_n, bridge_rd_n, bridge_wr_n, bridge_oe_n;
  wire [7:0]  bridge_data;

  wire        flash_cs_n, flash_mosi, flash_miso;
  wire [3:0]  led;
  wire        trigger_out;
  logic       trigger_in = 1'b0;

  // a synthesized netlist has its parameters built in
`ifdef NETLIST
  serenje_top card (
`else
  serenje_top #(.FIELD_UPGRADE(FIELD_UPGRADE)) card (
`endif
    .osc_clock  (osc),
    .rx_clock_p (soc_tx_clock),
    .rx_lane_p  (soc_tx_lane),
    .tx_clock_p (card_tx_clock),
    .tx_lane_p  (card_tx_lane),
    .sdram_clock, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dqm, .sdram_bank,
    .sdram_address, .sdram_dq,
    .bridge_clock, .bridge_data, .bridge_rxf_n, .bridge_txe_n, .bridge_rd_n, .bridge_wr_n, .bridge_oe_n,
    .flash_cs_n, .flash_mosi, .flash_miso,
    .led, .trigger_in, .trigger_out
  );

  for (genvar p = 0; p < PORTS; p++) begin : soc
    soc_port_model #(.PORT(p)) model (
      .tx_clock_p (soc_tx_clock[p]),
      .tx_lane_p  (soc_tx_lane[4*p +: 4]),
      .rx_clock_p (card_tx_clock[p]),
      .rx_lane_p  (card_tx_lane[4*p +: 4]),
      .link_up    (soc_link_up[p])
    );
  end

  sdram_model memory (
    .clock (sdram_clock), .clock_enable (sdram_cke), .chip_select_n (sdram_cs_n), .row_strobe_n (sdram_ras_n),
    .column_strobe_n (sdram_cas_n), .write_enable_n (sdram_we_n), .bank (sdram_bank), .address (sdram_address),
    .mask ({4{sdram_dqm}}), .data (sdram_dq)
  );

  fifo_bridge_model bridge (
    .clock_out (bridge_clock), .data (bridge_data), .receive_full_n (bridge_rxf_n), .transmit_empty_n (bridge_txe_n),
    .read_n (bridge_rd_n), .write_n (bridge_wr_n), .output_enable_n (bridge_oe_n)
  );

  spi_flash_model flash (.clock (`FLASH_CLOCK), .chip_select_n (flash_cs_n), .data_in (flash_mosi),
                         .data_out (flash_miso));

  // the synthesized netlist is flat, so the probes below are left out of its build
`ifndef NETLIST

  // issue handshakes and scoreboard takes for the reference and the sequence checks
  card_monitor monitor ();

  sequence_check_pkg::sequence_checker sequence_checks;
  sequence_check_pkg::retrain_checker  retrain_checks;

  always @(posedge card.core_reset) begin
    if (sequence_checks != null) sequence_checks.core_reset_started($realtime);
    for (int p = 0; p < PORTS; p++) report_retrain_cause(p, CAUSE_CORE_RESET, $realtime, $realtime + MICROSECOND);
  end

  // core reset and the first register access after it, for the reset tests
  always @(posedge card.core_clock) if (bench != null) begin
    if (!card.core_reset && bench.core_in_reset) begin
      bench.core_reset_ends++;
      -> bench.core_reset_ended;
    end
    bench.core_in_reset = card.core_reset;
    bench.time_before_edge = card.core.now;
    bench.time_edge_at = $realtime;
    if (card.core_reset) begin
      bench.cycles_after_reset = 0;
      bench.first_access_after_reset = -1;
    end else begin
      if (card.core.reg_valid && bench.first_access_after_reset < 0)
        bench.first_access_after_reset = bench.cycles_after_reset;
      bench.cycles_after_reset++;
    end
  end

  // link losses that cut a request message in the credit count
  for (genvar p = 0; p < PORTS; p++) begin : cut
    always @(posedge card.core_clock)
      if (bench != null && card.core.port[p].link_down_pulse && card.core.port[p].link.control.in_message)
        bench.messages_cut[p]++;
  end

  // repair requests at the scoreboard's issue handshake
  for (genvar p = 0; p < PORTS; p++) begin : repair_watch
    always @(posedge card.core_clock)
      if (bench != null && card.core.port[p].issue_valid && card.core.port[p].issue_ready &&
          card.core.port[p].issue_repair_attempt != 2'd0) begin
        bench.repair_attempts[p].push_back(int'(card.core.port[p].issue_repair_attempt));
        bench.repair_addresses[p].push_back(card.core.port[p].issue_address);
        if ($test$plusargs("show_repairs"))
          $display("[tb_top] %0t port %0d repair of %08h issued as attempt %0d on tag %0d, core cycle %0d", $realtime, p,
                   card.core.port[p].issue_address, card.core.port[p].issue_repair_attempt, card.core.port[p].offer_tag,
                   card.core.now);
      end
  end

  // receive resets released and the next register access, for the histogram retrain test
  for (genvar p = 0; p < PORTS; p++) begin : receive_watch
    always @(posedge card.core_clock) if (bench != null) begin
      if (bench.receive_held[p] && !card.core.port[p].link.rx_hold) begin
        bench.receive_releases[p]++;
        bench.receive_released_at[p] = card.core.now;
      end
      bench.receive_held[p] = card.core.port[p].link.rx_hold;
      if (bench.receive_access_pending[p] && card.core.reg_valid) begin
        bench.receive_access_pending[p] = 0;
        bench.receive_access_cycles[p] = card.core.now - bench.receive_released_at[p];
      end
    end
  end

  // trigger pins
  always @(posedge osc) if (bench != null) trigger_in <= bench.trigger_level;
  always @(posedge card.core_clock) if (bench != null) bench.trigger_out_level = trigger_out;

  // flash contents and counts
  always @(posedge osc) if (bench != null) begin
    bench.flash_programs = flash.programs;
    bench.flash_erases = flash.erases;
  end

  // banks open as the memory reset starts
  always @(posedge card.mem_reset) if (bench != null) begin
    bench.memory_resets++;
    bench.banks_open_at_memory_reset = memory.open_banks();
  end

  // lock loss of PLL_R, which clocks the transmit side of ports 2 and 3. The model drops lock when its
  // input looks unstable and relocks after eight steady periods and its lock time.
  always @(posedge osc) if (bench != null && bench.lose_right_lock) begin
    bench.lose_right_lock = 0;
    for (int p = 2; p < PORTS; p++) report_retrain_cause(p, CAUSE_TRANSMIT_RESET, $realtime, $realtime + 10 * MICROSECOND);
    card.clocks.pll_right.stable = 0;
  end

  // lock loss of PLL_C for as long as the bench holds it, and of PLL_L for one edge
  always @(posedge osc) if (bench != null) begin
    if (bench.hold_core_unlocked) card.clocks.pll_core.stable = 0;
    if (bench.lose_left_lock) begin
      bench.lose_left_lock = 0;
      for (int p = 0; p < 2; p++) report_retrain_cause(p, CAUSE_TRANSMIT_RESET, $realtime, $realtime + 10 * MICROSECOND);
      card.clocks.pll_left.stable = 0;
    end
  end

  // transmit fifo of ports 2 and 3 around their transmit reset
  for (genvar p = 2; p < PORTS; p++) begin : transmit_watch
    bit in_reset;

    always @(posedge card.core_clock) if (bench != null && bench.watching_transmit) begin
      if (card.core.port[p].link.tx_reset) begin
        if (!in_reset) bench.cycles_to_link_down[p] = 0;
        else if (card.core.port[p].link.link_up) bench.cycles_to_link_down[p]++;
        in_reset = 1;
        bench.transmit_resets_seen[p] = 1;
        if (card.core.port[p].link.requests.write_valid && card.core.port[p].link.requests.write_ready)
          bench.writes_in_transmit_reset[p]++;
      end
    end

    always @(posedge card.tx_sclk[p]) if (bench != null && bench.watching_transmit && in_reset &&
                                          !card.core.port[p].link.tx_reset) begin
      in_reset = 0;
      bench.transmit_reset_ended[p] = $realtime;
      if (card.core.port[p].link.requests.read_valid) bench.stale_after_transmit_reset[p]++;
    end

    always @(posedge card.core_clock) if (bench != null && bench.transmit_reset_ended[p] > 0) begin
      if (card.core.port[p].link.requests.write_valid && card.core.port[p].link.requests.write_ready &&
          bench.first_write_after_transmit_reset[p] == 0) begin
        bench.first_write_after_transmit_reset[p] = $realtime;
        bench.link_up_at_first_write[p] = card.core.port[p].link.link_up;
      end
    end
  end

  // data lines held low at the sdram
  always @(posedge osc) if (bench != null) memory.stuck_low_data = bench.sdram_stuck_low_data;

  // a memory reset timed by the write of one word at the sdram pins
  always @(posedge sdram_clock) if (bench != null && bench.write_watch_armed)
    if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n && !sdram_we_n && sdram_bank == bench.write_watch_bank &&
        sdram_address[8:0] == bench.write_watch_column) begin
      bench.write_watch_armed = 0;
      bench.lose_left_lock = 1;
    end

  // requests at the issue handshake, and starts that meet a fetch of the run before
  for (genvar p = 0; p < PORTS; p++) begin : restart_watch
    always @(posedge card.core_clock) if (bench != null) begin
      if (bench.watching_issues && card.core.port[p].issue_valid && card.core.port[p].issue_ready)
        bench.issued_addresses[p].push_back(card.core.port[p].issue_address);
      if (card.core.port[p].engine.start && !card.core.port[p].engine.running &&
          card.core.port[p].engine.fetch_state != 0)
        bench.starts_during_fetch[p]++;
    end
  end

  // log merge at its memory port, for the log reset tests
  always @(posedge card.core_clock) if (bench != null && bench.log_watch)
    bench.log_port_cycle(card.core.merge.reset, card.core.merge.mem_ready, card.core.merge.flush,
                         card.core.merge.mem_cmd_valid && card.core.merge.mem_cmd_ready, card.core.merge.mem_cmd_address,
                         card.core.merge.mem_cmd_length, card.core.merge.mem_wdata_valid && card.core.merge.mem_wdata_ready,
                         card.core.merge.mem_wdata, card.core.merge.mem_done);

  // resets that those tests place. Each request is forced across two core edges, because a release in the
  // same time step as the edge that should take it races with that edge.
  int log_core_reset_edges;
  int log_memory_reset_edges;

  always @(posedge card.core_clock) if (bench != null) begin
    if (log_core_reset_edges == 1) release card.core_reset_request;
    if (log_memory_reset_edges == 1) release card.memory_reset_request;
    if (log_core_reset_edges > 0) log_core_reset_edges--;
    if (log_memory_reset_edges > 0) log_memory_reset_edges--;
    if (bench.core_reset_now) begin
      force card.core_reset_request = 1'b1;
      log_core_reset_edges = 2;
    end
    if (bench.memory_reset_now) begin
      force card.memory_reset_request = 1'b1;
      log_memory_reset_edges = 2;
    end
    bench.core_reset_now = 0;
    bench.memory_reset_now = 0;
  end

  // sdram writes of the command that a log reset test watches
  always @(posedge sdram_clock) if (bench != null && bench.burst_watched)
    if (!sdram_cs_n && sdram_ras_n && !sdram_cas_n && !sdram_we_n && sdram_bank == bench.burst_bank &&
        sdram_address[8:0] >= bench.burst_column && 32'(sdram_address[8:0]) < 32'(bench.burst_column) + bench.burst_length)
    begin
      bench.burst_words++;
      if (bench.burst_reset_armed) begin
        bench.burst_reset_armed = 0;
        bench.core_reset_now = 1;
      end
    end

`endif

  // settings reach the soc models at time 0, before they start
  top_bench bench;
  string    test_name;

`ifndef NETLIST
  `include "host_driven.svh"
`endif

  initial begin
    bench = new;
    bench.host = bridge.host;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("cases=%s", bench.cases_directory)) bench.cases_directory = "build/bench/cases";
    if (!$value$plusargs("seed=%d", bench.seed_value)) bench.seed_value = 1;
    if (!$value$plusargs("length=%d", bench.length_scale)) bench.length_scale = 0;
    bench.full_length = bench.length_scale > 0;

    // clock losses per millisecond of link-up time for the detection runs, for tracing at higher rates
    void'($value$plusargs("clock_loss_rate=%f", bench.clock_loss_rate));
    bench.test_name = test_name;
    bench.default_settings();
    bench.preset_flash();
    foreach (bench.flash_preset[address]) flash.load(address, bench.flash_preset[address]);
    bench.judge_settings = new;
    bench.judge_settings.request_latency = 0.7 * MICROSECOND;
    bench.judge_settings.completion_latency = 0.3 * MICROSECOND;
    bench.reference = new(bench.judge_settings);
    soc[0].model.configuration = bench.soc_settings[0];
    soc[1].model.configuration = bench.soc_settings[1];
    soc[2].model.configuration = bench.soc_settings[2];
    soc[3].model.configuration = bench.soc_settings[3];
    bench.link_observers = new;
    bench.link_observers.members.push_back(bench.reference);
`ifndef NETLIST
    sequence_checks = new;
    card_observers.push_back(sequence_checks.card);
    retrain_checks = new;
    card_observers.push_back(retrain_checks);
    retrain_cause_observers.push_back(retrain_checks.causes_in);
    bench.link_observers.members.push_back(sequence_checks.pins);
`endif
    soc[0].model.observer = bench.link_observers;
    soc[1].model.observer = bench.link_observers;
    soc[2].model.observer = bench.link_observers;
    soc[3].model.observer = bench.link_observers;

    // the soc engines exist from time 1
    #2;
    bench.engine[0] = soc[0].model.engine;
    bench.engine[1] = soc[1].model.engine;
    bench.engine[2] = soc[2].model.engine;
    bench.engine[3] = soc[3].model.engine;
`ifndef NETLIST
    if (test_name == "host_driven") host_driven();
    else
`endif
    bench.run(test_name);
`ifndef NETLIST
    sequence_checks.finish();
    if (sequence_checks.errors != 0)
      bench.fail($sformatf("%0d errors in the sequences between the pins and the monitor's taps", sequence_checks.errors));
    retrain_checks.finish();
    if (retrain_checks.errors != 0)
      bench.fail($sformatf("%0d link losses of the card without a cause", retrain_checks.errors));
`endif

    // models on the memory, bridge and flash pins
    if (memory.violations != 0) bench.fail($sformatf("%0d sdram timing violations", memory.violations));
    if (!bench.bridge_errors_expected && bridge.errors != 0)
      bench.fail($sformatf("%0d bridge pin protocol errors", bridge.errors));
    if (flash.errors != 0) bench.fail($sformatf("%0d flash protocol errors", flash.errors));
    if (test_name == "memory_budget")
      $display("[tb_top] sdram model: %0.1f MB read and written", real'(memory.bytes_read + memory.bytes_written) / 1.0e6);
    for (int p = 0; p < PORTS; p++) bench.engine[p].report();
    $display("%s %s", bench.errors == 0 ? "PASS" : "FAIL", test_name);
    $display("%0d passed, %0d failed", bench.errors == 0, bench.errors != 0);
    $finish;
  end

  initial begin
    int limit;
    if (!$value$plusargs("limit_us=%d", limit)) limit = 20_000;
    #(real'(limit) * MICROSECOND);
    $display("[tb_top] simulation limit of %0d us reached", limit);
    $display("FAIL %s", test_name);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
