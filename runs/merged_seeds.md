# Whole device after the units were merged, four seeds

The core, mem and bridge clocks of every run below had no routing on their global networks, which
nextpnr 0.11.1 did not report and its timing passed with zero clock delay (runs/global_clocks.md).
Their figures for those clocks therefore describe no working bitstream.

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

## Commit bf93486

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75.00 | 71.55 | 76.98 | 79.80 | 74.45 |
| mem | 133.33 | 146.54 | 143.99 | 131.77 | 137.51 |
| rx_sclk, worst port | 100.00 | 108.20 | 116.96 | 95.15 | 113.17 |
| tx_sclk, worst side | 100.00 | 108.57 | 108.68 | 100.60 | 114.35 |
| bridge | 60.00 | 109.03 | 100.46 | 98.00 | 103.21 |

No hold violation was printed. Seed 2 met every timed clock.

```
core seed 1  13.98 ns  registers.address -> registers.global_word      12.29 ns routing
core seed 4  13.43 ns  registers.address -> registers.global_word LSR  11.31 ns routing
mem  seed 3   7.59 ns  memory.unit_reset (50,48) -> controller.pop_allowed (75,6)
rx   seed 3  10.51 ns  port[1].link.aligner.turn -> aligner.moves_left, two carry chains
```

The netlist showed that synthesis had merged the register file's address copies back into one flop,
because they had the same input and enable, so the register file kept its old limit. On seed 3 the
lane aligner's shared adder, added this round to save 32 LUT4 and 36 CCU2C, missed the receive clock
of port 1. The shared adder was taken back (5fe8b4b).

## Commit ffc007a

The copies were kept with a keep attribute and the SDRAM controller was given its own reset register.
Seed 1 was stopped before routing ended.

| Clock | Target MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | 75.00 | 60.91 | 80.20 | 66.32 |
| mem | 133.33 | 118.08 | 143.49 | 118.12 |
| rx_sclk, worst port | 100.00 | 116.35 | 118.99 | 121.09 |
| tx_sclk, worst side | 100.00 | 114.40 | 115.58 | 112.68 |

```
core seed 2  16.42 ns  registers.global_address -> write decode -> registers.global_word LSR  14.48 ns routing
mem  seed 4   8.47 ns  memory.controller_reset (55,59) -> controller.wait_ras LSR (83,5)    7.61 ns routing
```

This was worse. Synthesis now merged the access address into the kept global copy, so the write
decode and the global read multiplexer shared their decode again, and the placer put the controller's
new reset register beside its source in the middle of the device. Commit f6a87d9 gives each address
copy the enable of its own window, so no two copies are alike, and the controller takes the memory
system's reset again.

## Commit f6a87d9, committed seed 2

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75.00 | 81.45 | 77.62 | 81.10 | 84.62 |
| mem | 133.33 | 126.71 | 155.42 | 141.24 | 128.80 |
| rx_sclk, worst port | 100.00 | 118.79 | 118.27 | 120.51 | 109.65 |
| tx_sclk, worst side | 100.00 | 111.45 | 104.90 | 114.73 | 108.94 |
| bridge | 60.00 | 84.35 | 87.93 | 88.16 | 85.59 |
| mem_capture | 133.33 | 260.21 | 283.85 | 285.47 | 309.69 |

No hold violation was printed on any seed. Seeds 2 and 3 meet every timed clock and hold, and seed
2 is committed as flow/seed. The core clock is met on all four seeds now that each read multiplexer
has its own address copy. The edge clocks are not timed (`flow/timing_report.py` prints them so).
Placement of seed 2 took 549 s and routing 235 s.

```
mem seed 1  7.89 ns  controller.address (79,6) -> controller.current_rc_ok              inside the controller
mem seed 4  7.76 ns  memory.unit_reset (50,49) -> controller.word_issued LSR (77,14)    6.02 ns routing
```

The two seeds that miss the mem clock are limited by a row compare inside the controller (seed 1) and
by the memory system's reset register, which the placer again put in the middle of the device
(seed 4). Neither was attacked further in this round.

The routing of seed 2 gives 210 clock crossings, every one synchronized by a cell of rtl/cdc and within
its bound (`make crossings`, runs/crossings_seed2.txt), and ecppack packs it into a 1,332,832-byte
compressed bitstream (`make bitstream`).

![placement, seed 2 of f6a87d9](merged_seeds_f6a87d9.png)
