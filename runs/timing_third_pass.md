# Third place and route: settings beside the ports, engine verdict path

The second pass left the core clock at 61.07 MHz (seed 1) and 56.65 MHz (seed 2). The register file's
configuration outputs arrived at 14.1 to 14.3 ns against the 13.33 ns period, because they drove logic
in the scoreboards and engines on the far side of the device. This pass gave each port a plain register
copy of its settings and pulses beside it, a time counter of its own, and sender-side registers on the
engine's memory command. Each run was synthesized with `flow/synth.tcl`, placed with the static placer
and routed with router2, seeds 1 and 2 side by side, about 700 s of placement and 500 s of routing.

Three netlists were placed:

- A: commit 16510e5 with the settings copy, the per-port time counter and the engine's registered
  memory ready and command address, as later committed in 626729b.
- B: commit 626729b, which adds the hazard verdict found a cycle ahead and keeps the scoreboard's
  `issue_ready` off the engine's candidate and hazard paths.
- C: commit 91b2f4d, which adds one plain register for each consumer of the judge's events (log
  builder and statistics).

| Clock | Target MHz | Second pass, seed 1 / 2 | A, seed 1 / 2 | B, seed 1 / 2 | C, seed 1 / 2 |
|---|---|---|---|---|---|
| core | 75.00 | 61.07 / 56.65 | 70.86 / 71.76 | 59.34 / 68.70 | 73.94 / 65.96 |
| mem | 133.33 | 135.98 / 122.79 | 134.73 / 129.47 | 148.52 / 103.15 | 140.83 / 120.37 |
| rx_sclk, worst port | 100.00 | 109.24 / 106.67 | 109.71 / 116.01 | 118.55 / 113.02 | 118.65 / 114.57 |
| tx_sclk, worst side | 100.00 | 114.22 / 104.40 | 113.78 / 112.07 | 108.47 / 107.01 | 112.26 / 105.83 |
| bridge | 60.00 | 88.59 / 94.54 | 90.73 / 79.06 | 100.91 / 100.57 | 95.47 / 92.92 |

nextpnr reported no hold violations in any of these runs. Run A used 58,854 TRELLIS_COMB, 40,652
flip-flops and 91 DP16KD, run B 58,196, 40,635 and 91, and run C 58,299, 41,843 and 91.

With the settings copy the register file dropped out of the worst paths. Its worst endpoint in run A
was 12.61 ns on both seeds, against 14.1 ns before. The worst core paths of run A were inside port 1's
scoreboard on seed 1 and inside port 0's engine on seed 2, from the hazard filter's forward flag to the
candidate and generator registers:

```
A seed 1  14.11 ns  port[1].judge.check_e -> port[1].judge.events
A seed 2  13.94 ns  port[0].engine.filter.forward -> port[0].engine.candidate_final
```

Run B removed the engine path. The engine's worst endpoints fell below the worst paths of other
units, and its unit bench kept 2.14 cycles per 4-byte read and 3.00 per 4-byte write. Both seeds were
then limited by the judge's events feeding the log builder's drop counters and record FIFO. On seed 1
the placer put port 0's statistics at X 96, on the far side from its judge at X 17, and synthesis had
shared event decoding between the statistics and the log builder, so the path crossed the device twice:

```
B seed 1  16.85 ns  port[0].judge.events (17,33) -> stats decode (96,35) -> port[0].log.fifo (59,38)
B seed 2  14.56 ns  port[3].judge.events (54,78) -> stats decode (73,76) -> port[3].log.fifo
```

Run C gives the log builder and the statistics their own registered copy of the events, kept apart so
that their decoding is not shared. The log builder left the worst paths on both seeds. Seed 1 then
reached 73.94 MHz, limited inside port 2's scoreboard, and seed 2 65.96 MHz, limited inside the
register file, where the clamp of a written outstanding limit drives the enable of the setting flops
that the placer had pulled towards the ports:

```
C seed 1  13.52 ns  port[2].judge.stage_b -> port[2].judge.highest_c
C seed 2  15.16 ns  registers.wdata (cycles) -> registers.outstanding_limit CE
```

A version of the register file that decodes each setting write into per-port enable flops and writes
the setting a cycle later met 152.74 to 164.50 MHz out of context but grew from 2,360 to 2,864
TRELLIS_COMB, so it was not kept and was not placed on the device.

The spread between seeds (59.34 and 68.70 MHz for one netlist) is larger than the gain of any single
change, so two seeds decide little. Out of context, every unit of this area met its target on seeds 1,
2 and 3 at commit d48fd89 (flow/ooc):

| Unit | Clock | Target MHz | Seeds 1, 2, 3 MHz | TRELLIS_COMB before, after |
|---|---|---|---|---|
| bus_engine | core | 100.0 | 114.98, 112.51, 120.39 | 2,323, 2,371 |
| register_file | core | 100.0 | 143.99, 147.06, 145.48 | 2,360, 2,360 |
| lvds_port | core | 100.0 | 147.69, 148.10, 161.39 | 2,705, 2,610 |
| lvds_port | tx_sclk | 133.3 | 154.32, 157.43, 154.56 | |
| lvds_port | rx_sclk | 133.3 | 140.39, 148.04, 143.23 | |
| host_interface | bridge | 80.0 | 117.12, 116.06, 117.86 | 1,251, 1,163 |
| host_interface | core | 100.0 | 310.95, 285.23, 320.72 | |

The "before" column is the same flow at commit 2a18a84. The lvds_port figure falls by 95 although the
transmit reset now reaches the link control, because the lane aligner computes its centre and deskew
sums with one adder in turn. The host interface falls by 88 from merging its byte and command counters.
The engine grows by 48 from the registers of this pass.

Not checked: seeds 3 and 4 of the whole device, the crossing table of runs B and C, and any
bitstream. The core clock is still missed on every seed, and the remaining worst paths lie in the
scoreboard and the log builder.
