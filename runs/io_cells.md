# External interfaces on I/O registers

`make io-budget` failed on seed 2 of e29a042 with 5 of 26 margins negative. The SDRAM read data
was taken by 32 fabric flops on mem_capture, placed 1.11 to 3.00 ns of routing from their pads, which
closed the read window (setup -0.24 ns, hold -0.30 ns). `sdram_address[12]` left from a fabric flop
5.4 ns from its pad, because its pin (T3) has no output register in the bitstream database (setup
-4.54 ns). The bridge inputs failed hold by 1.05 ns and the outputs failed setup by 0.40 ns, both by
the insertion delay of the bridge clock.

The DQ pins could not take the read data in their I/O cells, because a cell has one clock and the
write-data register there runs on mem. The read data is now taken by those input registers on mem
itself, and `sdram_clock` is driven from a second output of PLL_L (mem_forward, CLKOS3), 42 of 48
steps after mem, so it leads mem by 0.94 ns. That moves both the SDRAM's sampling point and its read
window earlier, and the budget picks the phase that leaves the most on the worst of the command and
read margins. The capture clock, its reset and its 16-entry FIFO are gone, and the controller's
measured read latency fell from 13 to 8 mem cycles. The constant CKE moved to T3, and A12 took CKE's
pin with an I/O register. The bridge inputs are taken by I/O registers on the falling edge, half a
period after the bridge drives them, and moved on at the same rising edge as before, and the strobes
and write data leave from I/O registers.

A review of the change (design review, "Review of the I/O cell changes", E1) found that the DQ output
enable was still one fabric flop, 1.52 to 4.50 ns from the pads, so the first word of a write
reached the far pins up to 4.4 ns after the SDRAM sampled it. Each pin now has its own copy of the
enable in its I/O cell. The budget times the enables with the write data and stopped on the routing
of 533bf63 with `the output enable of sdram_dq[0] does not come from an I/O register`.

The statistics register read was the worst core path of seed 3 at 5c224a2 (74.13 MHz). The register
file broadcasts one address to the four ports, and synthesis had merged the four address decodes,
so the path ran through three ports' logic before the fold RAM (11.31 ns of routing). Each port now
registers the request before its decode, with its own enable, and the register file waits one cycle
more for the answer.

## Runs

`make synth` and `make seeds` at 5c224a2 (static placer, router2, quadrant floorplan), then
`flow/io_budget.py build/pnr/seed2`:

```
4 of 4 runs meet every timed clock and hold; the edge clocks are not timed
  mem_forward_clock is set 6.562 ns (42 steps of 0.1562 ns) after mem
  command and write setup at the SDRAM, worst sdram_address[0] margin   0.662 ns  ok
  command and write hold at the SDRAM, worst sdram_dq[0] enable margin   3.188 ns  ok
  read data valid at the I/O registers 29.362 to 31.363 ns after the launching mem edge
  read capture setup                                         margin   0.638 ns  ok
  read capture hold                                          margin   0.663 ns  ok
  worst of the four margins 0.638 ns at 42 steps, best 0.638 ns at 42 steps
  input hold, worst bridge_data[0]                           margin   6.283 ns  ok
  output setup at the bridge, worst bridge_data[0] at 6.450 ns margin   1.217 ns  ok
26 margins checked, 0 negative
```

| Margin (ns) | e29a042, seed 2 | 5c224a2, seed 2 |
|---|---|---|
| SDRAM command and write setup | -4.541 (A12) | 0.662 |
| SDRAM command and write hold | 2.400 | 3.188 |
| SDRAM read capture setup | -0.236 | 0.638 |
| SDRAM read capture hold | -0.304 | 0.663 |
| bridge input setup | 7.703 | 1.533 |
| bridge input hold | -1.047 | 6.283 |
| bridge output setup | -0.396 | 1.217 |
| bridge output hold | 5.409 | 4.550 |
| flash `flash_miso` setup | 0.814 | 2.031 |

| Clock (MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (75) | 79.75 | 77.47 | 80.94 | 76.13 |
| mem (133.33) | 148.52 | 148.48 | 147.58 | 152.88 |
| rx_sclk, worst port (100) | 122.53 | 148.02 | 140.02 | 130.91 |
| tx_sclk, worst side (100) | 125.31 | 114.71 | 123.03 | 113.93 |
| bridge (60) | 107.34 | 107.07 | 110.66 | 115.75 |

The budget was seen to fail on a planted input. With the CLKOS3 phase set back to 20 steps in a
scratch copy of the seed 2 routing, it reported `command and write hold ... -0.875 ns NEGATIVE` and
`read capture hold -2.775 ns NEGATIVE` and exited with status 1.

Not checked: every figure that the interface manual marks as assumed, the bridge clock's duty cycle
(the falling-edge inputs keep about 0.7 ns of setup at a high time of 7.5 ns), and the edge clocks,
which nextpnr does not time. The testbench has no board delays, so only the budget covers these
paths. The controller changes merged after 5c224a2 and the release commit were timed by the release
run, not by this one.
