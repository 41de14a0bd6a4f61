# External interface budgets on the committed seed

`make io-budget` was run on seed 2 (static placer, router2, quadrant floorplan) twice: on the RTL of
37c44c1, where tx_sclk and mem_capture had no phase offset, and on the RTL of fa03a04, which sets
tx_sclk 9 steps and mem_capture 20 steps late. Both routings give the same clock figures as the
committed seed record (core 77.62, mem 155.42 MHz). Each `make synth` and `make pnr SEED=2` took about
10 and 30 minutes on a loaded machine.

The LVDS budgets pass. The tx_sclk to tx_eclk transfer into ODDRX2F had 0.05 ns left with CLKOS in
phase with CLKOP, and 1.46 ns with CLKOS 9 steps (1.406 ns) late, which stands in for the ECLKSYNCB
and CLKDIVF delays of a divided sclk. The tolerance of the transfer (2.2 ns either way) is assumed.

The other interfaces fail, for four reasons found by the budget:

- nextpnr left `core_clock`, `mem_clock` and `bridge_clock` without routing. Its global router serves a
  clock that also feeds a block RAM clock or a PLL input only from globals 0 to 7, and ten of the
  eleven primary clocks do. It skipped the last three without a message, the bitstream configuration
  has no clock arc in their flops' tiles, and the timing report passes them because nextpnr gives
  every global net zero delay.
- The 32 SDRAM capture flops are placed 1.04 to 3.28 ns of routing from their pads. The spread closes
  the read window, and 20 phase steps only centre the failure.
- `sdram_address[12]` leaves from a fabric flop with 5.27 to 5.33 ns of routing to its pad.
- The bridge input hold and output valid time fail by the assumed primary clock insertion.

```
  port 0 SCLK to ECLK transfer                               margin   1.456 ns  ok  (2.20 - |-0.744 .. 0.656|)
  routed pad to capture flop 1.040 to 3.279 ns over the 32 bits
  read data valid at the capture flops 33.379 to 33.340 ns after the launching mem edge
  UNROUTED  clock net $glbnet$mem_clock has no routing in this run
  UNROUTED  clock net $glbnet$bridge_clock$TRELLIS_IO_IN has no routing in this run
  UNROUTED  clock net $glbnet$core_clock has no routing in this run
```

| Margin (ns) | 37c44c1, no phase | fa03a04 |
|---|---|---|
| tx_sclk to tx_eclk transfer, every port | 0.05 | 1.46 |
| lane to clock skew at the transmit pins | 0.04 | 0.04 |
| receive sampling point after training | 0.28 | 0.28 |
| SDRAM read capture setup | -3.54 | -0.42 |
| SDRAM read capture hold | 2.66 | -0.47 |
| SDRAM command setup, `sdram_address[12]` | -4.43 | -4.43 |
| bridge input hold | -0.85 | -0.85 |
| bridge outputs valid | -0.97 | -0.97 |
| flash `flash_miso` setup | 3.27 | 3.27 |

The check was seen to fail on planted inputs in scratch copies of the 37c44c1 run. With CLKOS_CPHASE
of PLL_L set to 10 (3.75 ns) in routed.json, ports 0 and 1 reported `SCLK to ECLK transfer margin
-0.800 ns NEGATIVE` and the run failed. With the `detailed_net_timings` section removed from
report.json, it stopped with `report.json has no detailed_net_timings section`.

Not checked: every figure marked assumed in the interface manual, the gearbox's own transfer
tolerance, the clock spine delays (nextpnr's global router binds each branch without a pip), the SDRAM
bus turnaround and `sdram_dq` release from its fabric flop, and `flash_cs_n`. After the phase change,
`tests/run smoke reset_port reset_transmit reset_memory` and the clock_reset unit bench passed.
