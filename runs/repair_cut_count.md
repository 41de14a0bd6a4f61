# Cut count of write repairs: size and timing

The scoreboard now counts the cuts of each write's repairs by the retrain flush (specification, section
"Write repair"). The count takes a 2-bit field of the tag entry, which grows from 142 to 144 bits and
fills the four PDPW16KD of the tag table. The quarantine FIFO keeps its `{tag, generation, release
time}` entries, and no unit gained a block RAM. The count travels with the repair request and the
reissued write, so the bus engine holds two more bits in its issue register. The engine also gained
the check of a LOOP body for another LOOP (a 24-bit distance to the last LOOP decoded) and keeps the
script pointer on a descriptor that stops the script.

## Cause and fix

The first form gave REPAIR_FAILED its own case in the record formatter, with detail_b 4 after the
fourth cut. Out of context the scoreboard grew from 3,806 to 3,929 TRELLIS_COMB (LUT4 2,790 to
2,913), because the 32-bit detail_b mux of both record lanes was rebuilt around the new case. The flag
is now set only in the cycle of a REPAIR_FAILED record and is merged into bit 2 of detail_b after the
mux, which left the unit at 3,807. Two other places of the field in the entry were tried and dropped
(at the top of the word 3,958, at the bottom 3,833). In the bus engine a 6-bit count of descriptors
since the last LOOP gave 2,451 and 2,603 TRELLIS_COMB in two placements of its update, against 2,439
for the kept distance check, and was not kept.

The scoreboard lost 6 to 10 MHz on each seed out of context and still meets 100 MHz. Its critical path
is the same before and after, from the tag RAM output through the length mux into the piece shape check:

```
before  Info:   clk-to-q  4.26  4.26 Source tag_entries.memory.0.3.DOB0   ...   setup  0.00  8.06 Source shape_bad_c_TRELLIS_FF_Q.M
after   Info:   clk-to-q  4.26  4.26 Source tag_entries.memory.0.3.DOB0   ...   setup  0.00  8.76 Source shape_bad_c_TRELLIS_FF_Q.M
```

## Results

Out of context, `UNITS=<unit> OOC_SEEDS=<seed> flow/ooc`, a third above the core clock (target
100 MHz), one seed at a time. The base is a checkout of bcda41d, whose scoreboard and bus engine equal
those of the release commit 34d7fe5, and it gave the release figures again. The change is 8df0505.

| Unit | Figure | Base | Change |
|---|---|---|---|
| scoreboard | TRELLIS_COMB | 3,806 | 3,807 |
| scoreboard | TRELLIS_FF (synthesis) | 3,164 | 3,179 |
| scoreboard | DP16KD | 7 | 7 |
| scoreboard | clock, seeds 1, 2, 3 (MHz) | 123.99, 124.81, 122.43 | 114.22, 118.37, 114.26 |
| bus engine | TRELLIS_COMB | 2,416 | 2,439 |
| bus engine | TRELLIS_FF (synthesis) | 1,182 | 1,209 |
| bus engine | DP16KD | 4 | 4 |
| bus engine | clock, seeds 1, 2, 3 (MHz) | 108.65, 111.86, 117.22 | 113.07, 111.91, 113.38 |

The scoreboard's growth is 1 of the 380 TRELLIS_COMB that the field upgrade allows it.

The whole device was placed and routed on the committed seed (`make pnr`, seed 2) at 8df0505 and
judged by `flow/timing_report.py --summary`. The base column is the release run of 34d7fe5
(runs/release_1.0.md) and was not run again here.

| Figure | Release, seed 2 | 8df0505, seed 2 |
|---|---|---|
| TRELLIS_COMB | 58,787 | 59,034 |
| TRELLIS_FF | 39,494 | 39,662 |
| DP16KD | 99 | 99 |
| core clock (MHz, target 75) | 81.56 | 86.01 |
| mem clock (MHz, target 133.33) | 163.56 | 159.49 |
| rx_sclk (MHz, target 100) | 136.67 to 154.39 | 115.85 to 154.06 |
| tx_sclk (MHz, target 100) | 112.64, 114.63 | 119.79, 124.88 |
| bridge clock (MHz, target 60) | 105.41 | 113.26 |
| hold violations | 0 | 0 |

```
1 of 1 runs meet every timed clock and hold; the edge clocks are not timed
```

Not run: seeds 1, 3 and 4 of the device, the clock crossings, the interface budgets, coverage, the
netlist smoke test, the four-state run and the release 1.0 configuration (`FIELD_UPGRADE=0`).
