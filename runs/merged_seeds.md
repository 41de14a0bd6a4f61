# Whole device after the units were merged, four seeds

Every unit's changes of this round were merged and placed together with the quadrant floorplan
(runs/floorplan_quadrants.md): registered outputs at every unit boundary, the smaller scoreboard,
the log builders' drop counters off the event path, the SDRAM select registered before the output
stage, per-port settings copies and time counters, and the transmit-side reset. Static placer,
router2, four seeds side by side with `make seeds`. Placement took 560 to 800 s and routing 360 to
420 s per seed.

## Commit 7e79fb1

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75.00 | 74.43 | 77.79 | 69.79 | 76.92 |
| mem | 133.33 | 144.80 | 127.18 | 136.76 | 151.47 |
| rx_sclk, worst port | 100.00 | 119.26 | 127.44 | 115.85 | 121.08 |
| tx_sclk, worst side | 100.00 | 106.35 | 109.08 | 117.43 | 102.48 |
| bridge | 60.00 | 96.81 | 103.33 | 95.51 | 98.46 |
| mem_capture | 133.33 | 278.32 | 271.96 | 276.47 | 255.75 |

No hold violation was printed on any seed. Seed 4 met every timed clock. The two runs of the merge
before this one (commits 1ff66f4 and cc65c9b) had reached core 69.74, 71.90 and 73.34 MHz, limited by
the register file's address decode and by the memory reset, and 7e79fb1 added a second plain stage to
the settings copies and two plain stages before the SDRAM pins' reset.

```
core seed 1  13.44 ns  registers.cycles -> registers.timeout (flash_wdata route 5.02 ns)  11.95 ns routing
core seed 3  14.33 ns  registers.address -> registers.global_word                        12.66 ns routing
core seed 4  13.00 ns  registers.address -> registers.port_word                          11.53 ns routing
mem  seed 2   7.86 ns  clocks.mem_reset (47,47) -> controller.wait_rcd LSR (86,6)         6.53 ns routing
```

Three seeds are limited by the register file: its address flops fan out to the read multiplexers
of all four ports' windows, and the write data passes the timeout clamp before the timeout
registers. The fourth is limited by the shared memory reset synchronizer, which the placer puts in
the middle of the device among its other loads, far from the controller at the top. The two SDRAM
pin stages of 7e79fb1 also let commands in flight reach the pins during a memory reset, which the
memory unit bench rejects (the first command after a reset must be the precharge), so they were
replaced.

## Fixes for the next run (commit bf93486)

- Each read multiplexer of the register file has its own copy of the address, and the timeout and
  quarantine clamp is worked out when the write is taken.
- The SDRAM pin registers have their own reset synchronizer, fed from the same sources as the
  shared one, so they keep the immediate inhibit. The rest of the memory system takes the memory
  reset one plain register late.

![placement, seed 4 of 7e79fb1](merged_seeds_7e79fb1.png)
