`timescale 1ps/1ps

module clock_reset_tb;

  localparam int      POWER_ON_CYCLES = 64;
  localparam int      FORWARD_STEPS   = 42;
  localparam realtime OSC_PERIOD      = 40_000;
  localparam realtime BRIDGE_PERIOD   = 16_667;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%t %s", $time, message);
  endtask

  logic       osc_clock = 1'b0;
  logic       bridge_clock = 1'b0;
  logic       power_on_reset;
  logic [3:0] tx_eclk;
  logic [3:0] tx_sclk;
  logic [3:0] tx_reset;
  logic       mem_clock;
  logic       mem_reset;
  logic       mem_pin_reset;
  logic       mem_forward_clock;
  logic       memory_reset_request = 1'b0;
  logic       core_clock;
  logic       core_reset;
  logic       core_power_on_reset;
  logic       core_reset_request = 1'b0;
  logic [2:0] core_pll_locked;
  logic       bridge_reset;

  clock_reset #(
    .POWER_ON_CYCLES     (POWER_ON_CYCLES),
    .FORWARD_PHASE_STEPS (FORWARD_STEPS)
  ) dut (.*);

  initial begin
    #(7_000);
    forever #(OSC_PERIOD / 2) osc_clock = ~osc_clock;
  end

  initial begin
    #(2_000);
    forever #(BRIDGE_PERIOD / 2) bridge_clock = ~bridge_clock;
  end

  realtime eclk_rise;

  always @(posedge tx_eclk[0]) eclk_rise = $realtime;

  // no reset leaves while its PLL is unlocked
  always @(negedge core_reset) if (dut.core_locked !== 1'b1) fail("core_reset released before lock");
  always @(negedge mem_reset) if (dut.left_locked !== 1'b1) fail("mem_reset released before lock");
  always @(negedge tx_reset[0]) if (dut.left_locked !== 1'b1) fail("tx_reset[0] released before lock");
  always @(negedge tx_reset[3]) if (dut.right_locked !== 1'b1) fail("tx_reset[3] released before lock");

  // every reset leaves on an edge of its own clock
  always @(negedge tx_reset[0]) if (tx_sclk[0] !== 1'b1) fail("tx_reset[0] released off its clock edge");
  always @(negedge tx_reset[2]) if (tx_sclk[2] !== 1'b1) fail("tx_reset[2] released off its clock edge");
  always @(negedge mem_reset) if (mem_clock !== 1'b1) fail("mem_reset released off its clock edge");
  always @(negedge core_reset) if (core_clock !== 1'b1) fail("core_reset released off its clock edge");
  always @(negedge bridge_reset) if (bridge_clock !== 1'b1) fail("bridge_reset released off its clock edge");

  // mean period of each clock while measuring is high
  localparam int CLOCKS = 7;

  string   names[CLOCKS] = '{"tx_eclk[0]", "tx_eclk[3]", "tx_sclk[1]", "tx_sclk[2]", "mem_clock",
                             "mem_forward_clock", "core_clock"};
  realtime expected[CLOCKS] = '{5_000, 5_000, 10_000, 10_000, 7_500, 7_500, 40_000.0 / 3.0};

  logic    measuring = 1'b0;
  realtime first_rise[CLOCKS];
  realtime last_rise[CLOCKS];
  int      rises[CLOCKS];
  logic [CLOCKS-1:0] probes;

  assign probes = {core_clock, mem_forward_clock, mem_clock, tx_sclk[2], tx_sclk[1], tx_eclk[3], tx_eclk[0]};

  for (genvar index = 0; index < CLOCKS; index++) begin : probe
    always @(posedge probes[index]) begin
      if (measuring) begin
        if (rises[index] == 0) first_rise[index] = $realtime;
        last_rise[index] = $realtime;
        rises[index]++;
      end
    end
  end

  initial begin
    realtime rise;
    int      cycles;

    // power-on
    #(1_000);
    if (power_on_reset !== 1'b1 || tx_reset !== 4'hF || mem_reset !== 1'b1 || core_reset !== 1'b1)
      fail("resets not asserted at power-on");
    @(negedge power_on_reset);
    if ($realtime < POWER_ON_CYCLES * OSC_PERIOD || $realtime > (POWER_ON_CYCLES + 2) * OSC_PERIOD + 7_000)
      fail($sformatf("power-on reset lasted %.0f ns", $realtime / 1000.0));
    if (core_reset !== 1'b1) fail("core reset released before the core PLL locked");
    wait (core_pll_locked == 3'b111);
    repeat (8) @(posedge core_clock);
    if (tx_reset !== 4'h0 || mem_reset || core_reset || core_power_on_reset || bridge_reset)
      fail("a reset is still asserted after lock");

    // frequencies
    measuring = 1'b1;
    #(2_000_000);
    measuring = 1'b0;
    for (int index = 0; index < CLOCKS; index++) begin
      realtime period;
      period = (last_rise[index] - first_rise[index]) / (rises[index] - 1);
      $display("%-18s %10.3f ps", names[index], period);
      if (period < expected[index] - 0.01 || period > expected[index] + 0.01)
        fail($sformatf("%s period %.3f ps, expected %.3f ps", names[index], period, expected[index]));
    end
    @(posedge mem_clock);
    rise = $realtime;
    @(posedge mem_forward_clock);
    if ($realtime - rise < FORWARD_STEPS * 156.25 - 1 || $realtime - rise > FORWARD_STEPS * 156.25 + 1)
      fail($sformatf("mem_forward_clock trails mem_clock by %.1f ps", $realtime - rise));
    @(posedge tx_sclk[0]);
    rise = $realtime;
    #1 if (eclk_rise != rise) fail("tx_sclk rose away from a tx_eclk rising edge");

    // a core reset request holds the core in reset for 16 cycles
    @(negedge core_clock) core_reset_request = 1'b1;
    @(negedge core_clock) core_reset_request = 1'b0;
    cycles = 0;
    while (core_reset === 1'b1) begin
      cycles++;
      @(posedge core_clock);
      #1;
    end
    if (cycles != 16) fail($sformatf("core reset held %0d cycles, expected 16", cycles));
    if (core_power_on_reset !== 1'b0) fail("core reset request reached the power-on reset");

    // a memory reset request resets the memory domains alone
    @(posedge core_clock) memory_reset_request <= 1'b1;
    #(1);
    if (mem_reset !== 1'b1 || mem_pin_reset !== 1'b1) fail("memory reset did not assert at once");
    repeat (10) @(posedge core_clock);
    if (core_reset || tx_reset != 4'h0 || bridge_reset) fail("memory reset reached another domain");
    @(posedge core_clock) memory_reset_request <= 1'b0;
    rise = $realtime;
    @(negedge mem_reset);
    if ($realtime - rise > 4 * 7_500) fail("memory reset held too long after the request ended");

    if (errors == 0) $display("PASS clock_reset_tb");
    else $display("FAIL clock_reset_tb: %0d errors", errors);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("FAIL clock_reset_tb: timeout");
    $fatal(1);
  end

endmodule
