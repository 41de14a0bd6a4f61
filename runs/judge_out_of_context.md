# Scoreboard and statistics out of context: registered outputs and size

On the whole device the core clock was missed at 61 MHz. The worst paths ran inside one port's
scoreboard from the payload compare to the event outputs, and from the event outputs into the log
builders, with 13.8 to 14 ns of routing, because the scoreboard of one port was spread over most of
the device. Out of context the scoreboard took 5,791 LUT4 against the estimate of 4,200 and the
statistics 1,746 LUT4 and 4 DP16KD against 800 and 2.

Every output of both units now leaves from a register. The tag offer and `issue_ready` are one
register and an accepted issue waits in a one-entry buffer, so neither the link's header valid nor the
free-list RAM reaches the bus engine. The statistics read word is registered at the same latency as
before. Word verdicts and slot records are held one more cycle, so the 32-bit compare no longer
shares a cycle with the choice of event lane.

Most of the scoreboard's excess was two flag arrays held in flip-flops. The per-tag miscompare flag
(256 flops, set and cleared from two tags a cycle) cost about 1,100 LUT4 of decode and multiplexing,
and the same-ID order state (2 x 32 words of 16 bits) was read through wide multiplexers. Both are now
distributed RAM, the order state set by the clearing walk and the miscompare flag written from one
port with a clear deferred by a cycle when it meets a set. The two order verdicts share one
subtraction per source, the event latency is taken from the register that already held it, and the
quarantine release compares with one subtraction and is one cycle later. In the statistics unit the
copy of the counter RAM kept for register reads was removed and the 144-bit read snapshot was cut to
the 16 bits that a SUM_HIGH read needs.

Both units were built with `UNITS="scoreboard statistics" flow/ooc` at a clock of 100 MHz, before at
commit 2a18a84 and after at commit 38258ae. The same logic built from the tree before one expression
in the offer was rewritten gave 3,845 LUT4, so the count moves by about 70 LUT4 with the form of the
source.

| Unit, figure | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 |
|---|---|---|
| scoreboard, MHz | 121.70 / 112.97 / 117.32 | 113.77 / 120.03 / 116.74 |
| scoreboard, LUT4 | 5,791 | 3,911 |
| scoreboard, flip-flops | 3,911 | 3,162 |
| scoreboard, DP16KD | 7 | 7 |
| statistics, MHz | 109.61 / 107.53 / 112.33 | 103.96 / 107.54 / 108.10 |
| statistics, LUT4 | 1,746 | 1,755 |
| statistics, flip-flops | 919 | 786 |
| statistics, DP16KD | 4 | 4 |

```
scoreboard seed 1  8.79 ns  tag_entries.memory.0.3.DOA16 -> shape_bad_c   5.70 ns logic, 3.09 ns routing
scoreboard seed 2  8.33 ns  check_e -> miscompared write enable           2.27 ns logic, 6.07 ns routing
statistics seed 1  9.62 ns  table_ram.0.2.DOA12 -> read_data               5.19 ns logic, 4.43 ns routing
```

The scoreboard now sits below its estimate. The statistics unit is still above its own, at 1,755
LUT4 and 4 DP16KD. Its latency entry is 144 bits, which takes four 36-bit block RAMs for one
read-modify-write a cycle, and the two levels of forwarding that let back-to-back completions of one
ID all be counted cost about 290 LUT4. The error counters of the 13 classes take about 320 LUT4. The
registered read word took back what the removed counter copy and snapshot saved. The statistics read
path now starts at the block RAM output and is its worst path.

## Whole device, seeds 1 and 2

`make pnr` at commit d1f8a95 (same RTL as 38258ae), static placer and router2, one seed after the
other, gave these clocks. nextpnr printed no hold violations on either seed.
`flow/timing_report.py` failed on seed 1, as before, because the 200 MHz edge clocks drive only
IDDRX2F and ODDRX2F cells and nextpnr reports no figure for them. On seed 2 nextpnr itself failed the
run on the core and mem clocks.

| Clock | Target MHz | Second pass, seed 1 / 2 | This run, seed 1 / 2 |
|---|---|---|---|
| core | 75.00 | 61.07 / 56.65 | 76.31 / 63.16 |
| mem | 133.33 | 135.98 / 122.79 | 139.24 / 122.40 |
| rx_sclk, worst port | 100.00 | 109.24 / 106.67 | 107.08 / 110.67 |
| tx_sclk, worst side | 100.00 | 114.22 / 104.40 | 112.74 / 111.73 |
| bridge | 60.00 | 88.59 / 94.54 | 93.01 / 100.70 |

```
core  seed 1  13.10 ns  port[0].judge.source_c -> port[0].judge.stage_d_entry   1.85 ns logic, 11.26 ns routing
core  seed 2  15.83 ns  port[0].judge.events -> port[0].log.dropped              4.39 ns logic, 11.44 ns routing
mem   seed 2   8.17 ns  clocks.mem_reset -> memory.byte_count[4].bytes_sync.held CE
```

The core clock closes on seed 1 with 0.23 ns to spare, where the worst path is routing inside one
scoreboard, in the forwarding of the tag entry. On seed 2 it misses at 63.16 MHz on the path from the
scoreboard's event register through the log builder's logic into its drop counter, which starts at a
register now but still has 4.39 ns of logic on the receiving side. The requirement of the committed
seed and one of three others is therefore not met, and seeds 3 and 4 were not run.
