module tb_memory #(
  parameter int FORWARD_PHASE_PS = 4000,
  parameter int LOG_LENGTH       = 0,
  parameter bit LOG_SEQUENTIAL   = 0,
  parameter bit LOG_ONLY         = 0,
  parameter int INIT_CYCLES      = 26_667,
  // every client at its cap with a row change on nearly every command: fetch in 8-word
  // reads, log in 16-word writes spread over 64 rows, host in 16-word commands on one row
  // of the log banks
  parameter bit WORST_CASE       = 0,
  parameter int WORST_LOG_LENGTH = 16,
  // host command length in the worst case, and whether each command crosses into the next row.
  // host commands shorter than 16 words are spread over 32 rows of the log banks.
  parameter int WORST_HOST_LENGTH = 16,
  parameter bit HOST_STRADDLE     = 0
);

  // the device may fall eight refreshes behind its 7.8125 us interval
  localparam realtime REFRESH_LIMIT = 9 * 7812.5ns;

  logic mem_clock = 0;
  logic mem_forward_clock = 0;
  logic core_clock = 0;
  logic bridge_clock = 0;

  always #3.75ns mem_clock = ~mem_clock;
  initial begin
    #(FORWARD_PHASE_PS * 1ps);
    forever #3.75ns mem_forward_clock = ~mem_forward_clock;
  end
  always #6.667ns core_clock = ~core_clock;
  always #8.333ns bridge_clock = ~bridge_clock;

  // resets
  logic mem_reset_source = 1;
  logic core_reset_source = 1;
  logic bridge_reset_source = 1;
  logic mem_reset;
  logic core_reset;
  logic bridge_reset;

  reset_sync mem_reset_sync (.clock(mem_clock), .async_reset(mem_reset_source), .reset(mem_reset));
  reset_sync core_reset_sync (.clock(core_clock), .async_reset(core_reset_source), .reset(core_reset));
  reset_sync bridge_reset_sync (.clock(bridge_clock), .async_reset(bridge_reset_source), .reset(bridge_reset));

  // clients
  logic [5:0]       cmd_valid;
  logic [5:0]       cmd_ready;
  logic [5:0]       cmd_write;
  logic [5:0][23:0] cmd_address;
  logic [5:0][3:0]  cmd_length;
  logic [5:0]       wdata_valid;
  logic [5:0]       wdata_ready;
  logic [5:0][31:0] wdata;
  logic [5:0]       rdata_valid;
  logic [5:0][31:0] rdata;
  logic [5:0]       rdata_last;
  logic [5:0]       done;
  logic             mem_ready;
  logic             host_mem_ready;
  logic [31:0]      mem_status;
  logic [5:0][31:0] mem_bytes;
  logic             enable = 0;

  // pins
  logic        sdram_clock;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_address;
  logic        sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_release;
  logic        sdram_dq_output_enable;

  assign sdram_dq_output_enable = !sdram_dq_release[0];
  logic [31:0] model_dq;
  logic        model_drive;
  logic [31:0] bus;
  logic [31:0] keeper = '0;

  always_comb begin
    if (model_drive) bus = model_dq;
    else if (sdram_dq_output_enable) bus = sdram_dq_out;
    else bus = keeper;
  end
  always @(posedge mem_forward_clock) begin
    if (model_drive || sdram_dq_output_enable) keeper <= bus;
  end

  memory_system #(
    .INIT_CYCLES (INIT_CYCLES)
  ) dut (
    .mem_clock              (mem_clock),
    .mem_forward_clock      (mem_forward_clock),
    .mem_reset              (mem_reset),
    .mem_pin_reset          (mem_reset),
    .core_clock             (core_clock),
    .core_reset             (core_reset),
    .bridge_clock           (bridge_clock),
    .bridge_reset           (bridge_reset),
    .cmd_valid              (cmd_valid[4:0]),
    .cmd_ready              (cmd_ready[4:0]),
    .cmd_write              (cmd_write[4:0]),
    .cmd_address            (cmd_address[4:0]),
    .cmd_length             (cmd_length[4:0]),
    .wdata_valid            (wdata_valid[4:0]),
    .wdata_ready            (wdata_ready[4:0]),
    .wdata                  (wdata[4:0]),
    .rdata_valid            (rdata_valid[4:0]),
    .rdata                  (rdata[4:0]),
    .rdata_last             (rdata_last[4:0]),
    .done                   (done[4:0]),
    .mem_ready              (mem_ready),
    .host_cmd_valid         (cmd_valid[5]),
    .host_cmd_ready         (cmd_ready[5]),
    .host_cmd_write         (cmd_write[5]),
    .host_cmd_address       (cmd_address[5]),
    .host_cmd_length        (cmd_length[5]),
    .host_wdata_valid       (wdata_valid[5]),
    .host_wdata_ready       (wdata_ready[5]),
    .host_wdata             (wdata[5]),
    .host_rdata_valid       (rdata_valid[5]),
    .host_rdata             (rdata[5]),
    .host_rdata_last        (rdata_last[5]),
    .host_done              (done[5]),
    .host_mem_ready         (host_mem_ready),
    .mem_status             (mem_status),
    .mem_bytes              (mem_bytes),
    .sdram_clock            (sdram_clock),
    .sdram_cke              (sdram_cke),
    .sdram_cs_n             (sdram_cs_n),
    .sdram_ras_n            (sdram_ras_n),
    .sdram_cas_n            (sdram_cas_n),
    .sdram_we_n             (sdram_we_n),
    .sdram_ba               (sdram_ba),
    .sdram_address          (sdram_address),
    .sdram_dqm              (sdram_dqm),
    .sdram_dq_out           (sdram_dq_out),
    .sdram_dq_release       (sdram_dq_release),
    .sdram_dq_in            (bus)
  );

  dev_sdram memory (
    .clock    (sdram_clock),
    .cke      (sdram_cke),
    .cs_n     (sdram_cs_n),
    .ras_n    (sdram_ras_n),
    .cas_n    (sdram_cas_n),
    .we_n     (sdram_we_n),
    .ba       (sdram_ba),
    .address  (sdram_address),
    .dqm      (sdram_dqm),
    .dq_in    (bus),
    .dq_out   (model_dq),
    .dq_drive (model_drive)
  );

  // fetch 0 covers word 0, which the calibration borrows at every start
  for (genvar c = 0; c < 5; c++) begin : core_client
    dev_client #(
      .SEED      (c + 1),
      .BASE      (c == 4 ? 24'h80_0000 : 24'(c) << 16),
      .READS     (c != 4),
      .WRITES    (c == 4),
      .PRELOADED (c != 4),
      .IDLE_MAX  (c == 4 || WORST_CASE ? 0 : 8),
      .LENGTH    (WORST_CASE ? (c == 4 ? WORST_LOG_LENGTH : 8) : c == 4 ? LOG_LENGTH : 0),
      .SPAN_LOG2 (c == 4 && WORST_CASE ? 16 : c == 4 && LOG_SEQUENTIAL ? 14 : 10),
      .SEQUENTIAL (c == 4 && LOG_SEQUENTIAL)
    ) client (
      .clock       (core_clock),
      .reset       (core_reset),
      .enable      (enable && (c == 4 || !LOG_ONLY)),
      .mem_ready   (mem_ready),
      .cmd_valid   (cmd_valid[c]),
      .cmd_ready   (cmd_ready[c]),
      .cmd_write   (cmd_write[c]),
      .cmd_address (cmd_address[c]),
      .cmd_length  (cmd_length[c]),
      .wdata_valid (wdata_valid[c]),
      .wdata_ready (wdata_ready[c]),
      .wdata       (wdata[c]),
      .rdata_valid (rdata_valid[c]),
      .rdata       (rdata[c]),
      .rdata_last  (rdata_last[c]),
      .done        (done[c])
    );
  end

  dev_client #(
    .SEED     (6),
    .BASE      (WORST_CASE ? 24'hC0_0000 : 24'h40_0000),
    .IDLE_MAX  (WORST_CASE ? 0 : 8),
    .LENGTH    (WORST_CASE ? WORST_HOST_LENGTH : 0),
    .SPAN_LOG2 (WORST_CASE && WORST_HOST_LENGTH < 16 ? 14 : 10),
    .STRADDLE  (HOST_STRADDLE)
  ) host_client (
    .clock       (bridge_clock),
    .reset       (bridge_reset),
    .enable      (enable && !LOG_ONLY),
    .mem_ready   (host_mem_ready),
    .cmd_valid   (cmd_valid[5]),
    .cmd_ready   (cmd_ready[5]),
    .cmd_write   (cmd_write[5]),
    .cmd_address (cmd_address[5]),
    .cmd_length  (cmd_length[5]),
    .wdata_valid (wdata_valid[5]),
    .wdata_ready (wdata_ready[5]),
    .wdata       (wdata[5]),
    .rdata_valid (rdata_valid[5]),
    .rdata       (rdata[5]),
    .rdata_last  (rdata_last[5]),
    .done        (done[5])
  );

  // bench
  int failures = 0;

  // the first command after a memory reset must close every bank
  bit awaiting_first = 0;
  int open_at_reset = 0;

  always @(posedge sdram_clock) begin
    if (awaiting_first && sdram_cke && !sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111) begin
      awaiting_first = 0;
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b010 && sdram_address[10]) begin
        $display("%t first command after the reset is a precharge of all banks, %0d were open",
                 $realtime, open_at_reset);
      end else begin
        failures++;
        $display("FAIL first command after the reset is %b, not a precharge of all banks",
                 {sdram_ras_n, sdram_cas_n, sdram_we_n});
      end
    end
  end

  // service record
  // every command that the controller takes from the start of traffic to the memory reset, and each
  // client's rate under full load, for the comparison with a reference build
  int service_file = 0;
  bit recording = 0;

  initial begin
    string path;
    if ($value$plusargs("service=%s", path)) begin
      service_file = $fopen(path, "w");
      if (service_file == 0) begin
        $display("FAIL cannot write the service record %s", path);
        $finish;
      end
    end
  end

  always @(posedge mem_clock) begin
    if (service_file != 0 && recording && dut.controller.offer_take)
      $fdisplay(service_file, "take %0d %h %0d %0d", dut.controller.offer_client, dut.controller.offer_address,
                dut.controller.offer_length, dut.controller.offer_write);
  end

  // host charge in mem cycles: the words, the turnaround and row change, and a second row change for
  // a command that crosses into the next row
  localparam int  HOST_CHARGE    = WORST_HOST_LENGTH + 8 + (HOST_STRADDLE ? 8 : 0);
  localparam real HOST_ALLOWANCE = 11059.0 / 65536.0 * 133.333e6;
  localparam real HOST_CAP       = HOST_ALLOWANCE / HOST_CHARGE * WORST_HOST_LENGTH * 4.0 / 1.0e6;

  // caps in MB/s: fetch 0 to 3, log, host
  localparam real CAPS [6] = '{15.0, 15.0, 15.0, 15.0, 200.0, WORST_CASE ? HOST_CAP : 60.0};

  task automatic report_rates(string label, realtime span, logic [5:0][31:0] start);
    for (int c = 0; c < 6; c++) begin
      real rate;
      rate = real'(mem_bytes[c] - start[c]) / (span / 1s) / 1.0e6;
      $display("  %s client %0d: %0.2f MB/s", label, c, rate);
      if (service_file != 0) $fdisplay(service_file, "rate %0d %0.3f", c, rate);
      if (WORST_CASE && rate < 0.97 * CAPS[c]) begin
        failures++;
        $display("FAIL client %0d below 97%% of its %0.2f MB/s cap", c, CAPS[c]);
      end
      if (WORST_CASE && rate > 1.02 * CAPS[c]) begin
        failures++;
        $display("FAIL client %0d above its %0.2f MB/s cap by more than 2%%", c, CAPS[c]);
      end
    end
  endtask

  // mem cycles by owner
  // a cycle belongs to the client whose command the controller holds or takes in it. a refresh owns
  // the cycles from its request until the activate wait after it ends, and the rest are idle.
  localparam int REFRESH = 6;
  localparam int IDLE    = 7;

  longint      owned [8];
  bit          refresh_hold = 0;
  int          span;
  int          span_bound;
  logic [2:0]  span_client;
  int          longest_span [6];
  int          longest_bound [6];
  int          span_overruns = 0;

  initial begin
    for (int c = 0; c < 8; c++) owned[c] = 0;
    for (int c = 0; c < 6; c++) begin
      longest_span[c] = 0;
      longest_bound[c] = 0;
    end
  end

  always @(posedge mem_clock) begin
    if (dut.controller.in_run && !mem_reset) begin
      if (refresh_hold || (!dut.controller.active && dut.controller.refresh_due)) owned[REFRESH]++;
      else if (dut.controller.offer_take) owned[dut.controller.offer_client]++;
      else if (dut.controller.active) owned[dut.controller.client]++;
      else owned[IDLE]++;

      // a command's span runs from its take to its last word, refresh cycles left out, and must stay
      // within its words, 8 cycles, and 8 more for a step into the next row
      if (dut.controller.offer_take) begin
        span        = 1;
        span_client = dut.controller.offer_client;
        span_bound  = int'(dut.controller.offer_length) + 9 +
                      (int'(dut.controller.offer_address[8:0]) + int'(dut.controller.offer_length) > 511 ? 8 : 0);
      end else if (dut.controller.active && !refresh_hold) begin
        span++;
      end
      if (dut.controller.finishing) begin
        if (span > longest_span[span_client]) begin
          longest_span[span_client] = span;
          longest_bound[span_client] = span_bound;
        end
        if (span > span_bound) begin
          span_overruns++;
          if (span_overruns <= 5) $display("%t client %0d command took %0d cycles, above its %0d", $realtime,
                                           span_client, span, span_bound);
        end
      end

      if (dut.controller.refresh_command) refresh_hold = 1;
      else if (dut.controller.act_ok) refresh_hold = 0;
    end
  end

  // the host's tokens must cover every debit, or the bucket wraps and the host runs unchecked
  int token_underflows = 0;

  always @(posedge mem_clock) begin
    int debit;
    debit = dut.arbiter.change[5][21:16] == 0 ? 0 : 64 - int'(dut.arbiter.change[5][21:16]);
    if (!mem_reset && int'(dut.arbiter.tokens[5] >> 16) < debit) begin
      token_underflows++;
      if (token_underflows <= 5) $display("%t host tokens %0d below the debit of %0d", $realtime,
                                          dut.arbiter.tokens[5] >> 16, debit);
    end
  end

  task automatic report_cycles(realtime span_time, longint start [8]);
    string names [8] = '{"fetch 0", "fetch 1", "fetch 2", "fetch 3", "log", "host", "refresh", "idle"};
    for (int c = 0; c < 8; c++) begin
      $display("  cycles %-8s %6.2f M/s", names[c], real'(owned[c] - start[c]) / (span_time / 1s) / 1.0e6);
    end
    for (int c = 0; c < 6; c++) begin
      $display("  longest command of %-8s %0d cycles (bound %0d)", names[c], longest_span[c], longest_bound[c]);
    end
  endtask

  function automatic int checked_total();
    return core_client[0].client.words_checked + core_client[1].client.words_checked +
           core_client[2].client.words_checked + core_client[3].client.words_checked +
           core_client[4].client.words_checked + host_client.words_checked;
  endfunction

  function automatic int commands_total();
    return core_client[0].client.commands_done + core_client[1].client.commands_done +
           core_client[2].client.commands_done + core_client[3].client.commands_done +
           core_client[4].client.commands_done + host_client.commands_done;
  endfunction

  function automatic int bad_total();
    return core_client[0].client.mismatches + core_client[1].client.mismatches +
           core_client[2].client.mismatches + core_client[3].client.mismatches +
           core_client[4].client.mismatches + host_client.mismatches +
           core_client[0].client.protocol_errors + core_client[1].client.protocol_errors +
           core_client[2].client.protocol_errors + core_client[3].client.protocol_errors +
           core_client[4].client.protocol_errors + host_client.protocol_errors;
  endfunction

  initial begin
    logic [5:0][31:0] start;
    realtime          started;
    int               activates;
    int               commands;
    longint           owned_start [8];
    int               host_commands;

    // fetch regions hold a known pattern, written behind the controller
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 1024; i++) begin
        logic [23:0] address;
        address = (24'(c) << 16) + 24'(i);
        memory.storage[{address[22:10], address[23], address[9], address[8:0]}] =
          core_client[0].client.preload(address);
      end
    end

    #100ns;
    mem_reset_source = 0;
    core_reset_source = 0;
    bridge_reset_source = 0;

    fork
      begin
        #1ms;
        $display("FAIL: memory never became ready, status %h", mem_status);
        $finish;
      end
    join_none
    wait (mem_ready && host_mem_ready);
    disable fork;
    $display("%t memory ready, status %h, return latency %0d", $realtime, mem_status, mem_status[12:8]);
    enable = 1;
    recording = 1;

    #20us;
    start = mem_bytes;
    started = $realtime;
    activates = memory.activates;
    commands = commands_total();
    owned_start = owned;
    host_commands = host_client.commands_done;
    #100us;
    $display("rates under full load:");
    report_rates("load", $realtime - started, start);
    $display("  %0d activates for %0d commands", memory.activates - activates, commands_total() - commands);
    $display("  host %0.3f M commands/s", real'(host_client.commands_done - host_commands) / (($realtime - started) / 1s) / 1.0e6);
    report_cycles($realtime - started, owned_start);
    if (token_underflows != 0) begin
      failures++;
      $display("FAIL host tokens fell below a debit %0d times", token_underflows);
    end
    if (span_overruns != 0) begin
      failures++;
      $display("FAIL %0d commands took longer than their bound", span_overruns);
    end

    // memory reset in mid-traffic, with rows open in at least two banks
    wait ($countones(memory.bank_open) >= 2);
    recording = 0;
    if (service_file != 0) $fclose(service_file);
    $display("%t memory reset", $realtime);
    @(posedge mem_clock);
    mem_reset_source = 1;
    repeat (2) @(posedge mem_clock);
    open_at_reset = $countones(memory.bank_open);
    if (open_at_reset < 2) begin
      failures++;
      $display("FAIL only %0d banks open at the reset", open_at_reset);
    end
    awaiting_first = 1;
    #15ns;
    mem_reset_source = 0;
    wait (!mem_ready);
    $display("%t mem_ready fell", $realtime);
    wait (mem_ready && host_mem_ready);
    $display("%t memory ready again, status %h", $realtime, mem_status);
    #50us;

    // core reset in mid-traffic
    $display("%t core reset", $realtime);
    @(posedge core_clock);
    core_reset_source = 1;
    #220ns;
    core_reset_source = 0;
    #50us;

    // bridge reset in mid-traffic
    $display("%t bridge reset", $realtime);
    bridge_reset_source = 1;
    #100ns;
    bridge_reset_source = 0;
    #50us;

    enable = 0;
    #10us;

    $display("words checked %0d, mismatches and protocol errors %0d", checked_total(), bad_total());
    for (int c = 0; c < 5; c++) begin
      case (c)
        0: $display("  client 0 commands %0d voided %0d", core_client[0].client.commands_done, core_client[0].client.voided);
        1: $display("  client 1 commands %0d voided %0d", core_client[1].client.commands_done, core_client[1].client.voided);
        2: $display("  client 2 commands %0d voided %0d", core_client[2].client.commands_done, core_client[2].client.voided);
        3: $display("  client 3 commands %0d voided %0d", core_client[3].client.commands_done, core_client[3].client.voided);
        default: $display("  client 4 commands %0d voided %0d", core_client[4].client.commands_done, core_client[4].client.voided);
      endcase
    end
    $display("  client 5 commands %0d voided %0d", host_client.commands_done, host_client.voided);
    $display("model: reads %0d writes %0d refreshes %0d errors %0d longest refresh gap %0t",
             memory.reads, memory.writes, memory.refreshes, memory.errors, memory.longest_refresh_gap);
    $display("status %h", mem_status);

    if (bad_total() != 0) failures++;
    if (memory.errors != 0) failures++;
    if (memory.longest_refresh_gap > REFRESH_LIMIT) begin
      failures++;
      $display("FAIL refresh gap %0t above %0t", memory.longest_refresh_gap, REFRESH_LIMIT);
    end
    if (!LOG_ONLY && checked_total() < 1000) failures++;
    if (mem_status[2:1] != 0) failures++;
    if (awaiting_first) begin
      failures++;
      $display("FAIL no command after the memory reset");
    end
    if (failures == 0) $display("PASS");
    else $display("FAIL (%0d)", failures);
    $finish;
  end

endmodule
