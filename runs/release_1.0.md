# Release run 1.0

`make release` ran from a clean checkout of commit 94d0439 (`git clone -b integ`, work tree clean,
Yosys 0.69+post, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0, Rumur v2025.02.02-1) on a machine of
15 cores that also ran other jobs. It did not pass. Every seed missed a timed clock, so the steps that
need a routed committed seed were stopped by hand after the seeds, and the design was changed for
timing before a second set of runs (below).

## Steps of 94d0439

| Step | Result | Time | Figures |
|---|---|---|---|
| lint | passed | 4 s | |
| model | passed | 450 s | five configurations pass, eleven planted faults found (model/findings.rst) |
| four-state | passed | 244 s | 0 unknown control outputs after reset, 0 traffic errors, to 48.7 us |
| seeds | failed | 1,867 s | every seed misses a clock, table below |
| golden-pnr | failed | 1,811 s | the golden build misses a clock on seed 2 |
| pack | passed | 19 s | utilisation below |
| test-full | passed | 4,355 s | 83 passed, 0 failed, figures below |
| bitstream, crossings, io-budget, coverage, ooc, flash-image, netlist-smoke | not run | | stopped after the seeds failed |

| Clock (target MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (75) | 69.90 | 78.02 | 72.17 | 72.57 |
| mem (133.33) | 130.77 | 121.39 | 136.84 | 150.74 |
| rx_sclk, worst port (100) | 96.30 | 104.13 | met | 100.53 |
| tx_sclk, worst side (100) | 98.58 | 105.64 | met | 106.84 |
| bridge (60) | met | 99.24 | met | 96.26 |

Every global clock net was routed on every seed, with core, mem, bridge and osc on globals 0 to 3
(runs/global_clocks.md). No seed had a hold violation. The worst paths were the log builder's FIFO
read (seed 2 core), a chain between the scoreboard's repair retirement and the engine's issue enables
(seed 3 core), the statistics fold (seed 4 core), the controller's wait counter and the arbiter's
command pop (mem), the framer's control (tx_sclk) and the lane aligner's deskew search (rx_sclk).

```
ERROR: Max frequency for clock '$glbnet$core_clock': 69.90 MHz (FAIL at 75.00 MHz)
Info:   clk-to-q  0.40  0.40 Source core.port[3].log.fifo.write_pointer_TRELLIS_FF_Q.Q
Info:    routing  3.24  3.63 Net core.port[3].log.fifo.bank_row_LUT4_Z_4_D[1] (68,65) -> (73,63)
```

Utilisation after packing (`make pack`): 58,085 of 83,640 TRELLIS_COMB (69.4 %), 41,427 TRELLIS_FF
(49.5 %), 1,054 TRELLIS_RAMW (10.1 %), 99 of 208 DP16KD (47.6 %), 3 of 4 EHXPLLL, 8 of 10 ECLKSYNCB,
4 of 4 CLKDIVF, 11 DCCA, 118 of 365 TRELLIS_IO (32.3 %), 36 IOLOGIC and 52 SIOLOGIC. Synthesis gave
37,401 LUT4, 5,498 CCU2C and 1,054 TRELLIS_DPR16X4.

### Full-length set of 94d0439

`make test-full` ran every listed test (`LENGTH=100` for the full set). The full-length figures:

| Test | Result | Figures |
|---|---|---|
| detection | passed | 13,905 of 13,908 injected faults reported (99.978 %), every kind scored, 71 clock losses, 2 faults hidden by a retrain, 0 false flags in 510,499 clean completions, no difference from the reference |
| false_flags_shard1 to 3 | passed | 0 false flags in 3 x 1,212,000 = 3,636,000 clean completions (`sum_shards.py`: 0.000 per million) |
| memory_worst | passed | 22.22 M judged completions/s on every port, first to last completion; SDRAM 154.4 of 373 MB/s (fetch 4 x 14.39, log 66.47, host 30.37); storm port 50.29 MB/s of log with 86,971 records dropped and counted; clean ports 0 dropped |
| memory_budget | passed | 22.3 MB/s of 373 MB/s at 22.11 M/s a port |
| full_rate_reads | passed | 22.11 M judged completions/s on each port |
| credit_pool_rate | passed | 22.14 M/s against a line rate of 22.2 M/s, pool peak 8 |
| storm_four_ports | passed | each port 3.08 to 3.12 M records/s (49.3 to 49.9 MB/s), SDRAM 207.4 MB/s |
| detection_retrains | passed | 413 of 413 faults, 0 false flags in 24,398 clean completions |

Detection by kind:

| Fault | Injected | Reported | Missed | Hidden by retrain |
|---|---|---|---|---|
| same-ID reorder | 1,475 | 1,474 | 0 | 1 |
| duplicate | 1,472 | 1,472 | 0 | 0 |
| drop | 1,474 | 1,474 | 0 | 0 |
| late | 1,416 | 1,416 | 0 | 0 |
| CRC, request frame | 1,426 | 1,426 | 0 | 0 |
| CRC, completion frame | 324 | 323 | 1 | 0 |
| header bit | 318 | 318 | 0 | 0 |
| clock loss | 71 | 71 | 0 | 0 |
| bad status | 1,449 | 1,449 | 0 | 0 |
| data corrupt | 1,469 | 1,468 | 0 | 1 |
| split gap | 1,509 | 1,508 | 1 | 0 |
| unexpected tag | 1,507 | 1,506 | 1 | 0 |

The three misses, as printed by the reference. For the first two the reference itself predicted no
primary record. None of the three was traced further.

```
[judge_reference] MISS port 2 FAULT_UNEXPECTED_TAG tag 210 gen 12 detail 0 at 2521577776 (no primary record predicted)
[judge_reference] MISS port 2 FAULT_SPLIT_GAP tag 138 gen 6 detail 1 at 12575007090 (no primary record predicted)
[judge_reference] MISS port 2 FAULT_CRC_COMPLETION_FRAME tag 47 gen 1 detail 14 at 16867638232
```

The REPAIR_FAILED records that the reference predicted at 5c525f4 are gone (runs/repair_attempts.md),
and `detection` left tests/known_misses.

## Timing changes and the runs of e29a042

The worst paths of the four seeds were fixed in the log (record FIFO read at a registered pointer,
merge counters formed ahead of the take decision), between scoreboard and engine (a registered
`retire_exhausted` and a registered copy of link_up for admission), in the statistics fold (two
cycles), in the memory controller (own step counter, registered run flag), the memory ports (pop
registered beside the queue) and the SDRAM pin inhibit (registered copies), in the framer (flags loaded
a cycle early) and in the lane aligner (parallel compares). The records are runs/timing_log.md,
runs/repair_and_fold_paths.md and, for the framer, aligner, controller and pop, the commit messages of
e29a042's history. Commit e29a042 holds all of them. Its
steps were run one by one from clean checkouts, not through `make release`.

| Step | Commit | Result | Figures |
|---|---|---|---|
| seeds | e29a042 | 3 of 4 seeds meet every timed clock and hold, the committed seed 2 among them | table below |
| CI (`.ci/run`, `JOBS=8`, machine shared with the seeds) | e29a042 | passed | 96 passed, 0 failed in 29 min 30 s; every planted fault caught |
| CI (`.ci/run`, all 15 cores, otherwise idle) | c517210 (RTL of e29a042) | passed | 96 passed, 0 failed in 14 min 34 s: tests 870 s, synthesis and packing 448 s, SoC self-test 144 s and planted faults 871 s side by side |
| netlist-smoke | be8de50 (RTL of e29a042) | passed | bench built in 703 s, smoke ran 307 s |
| four-state | be8de50 | passed | 0 unknown control outputs after reset |
| crossings | e29a042, seed 2 | passed | 222 crossings, 0 unsynchronized, 0 over bound |
| bitstream | e29a042, seed 2 | passed | 1,425,287 bytes compressed |
| io-budget | e29a042, seed 2 | failed | 26 margins, 5 negative: SDRAM A12 setup -4.541, read capture setup -0.236 and hold -0.304, bridge input hold -1.047 on `bridge_txe_n`, bridge output setup -0.396 ns on `bridge_wr_n` |
| pack | e29a042 | passed | 58,337 TRELLIS_COMB (69.7 %), 39,534 TRELLIS_FF, 99 DP16KD |

| Clock (target MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (75) | 77.48 | 82.81 | 80.87 | 79.59 |
| mem (133.33) | 143.06 | 133.24, missed | 137.29 | 138.48 |
| rx_sclk, worst port (100) | 136.95 | 128.70 | 138.70 | 137.97 |
| tx_sclk, worst side (100) | 113.22 | 124.30 | 118.01 | 117.79 |
| bridge (60) | 114.92 | 108.83 | 103.92 | 100.92 |
| mem_capture (133.33) | 275.71 | 297.18 | 257.00 | 274.88 |

No seed had a hold violation, and every global clock net was routed.

![placement, seed 2 of e29a042](release_1.0.png)

Seed 1 misses mem by 0.005 ns on
the SDRAM controller's state decode, which Yosys no longer re-encodes because the state register has
an initial value (POWER_UP, for the four-state run):

```
ERROR: Max frequency for clock '$glbnet$mem_clock': 133.24 MHz (FAIL at 133.33 MHz)
Info:    routing  0.59  0.98 Net core.memory.controller.state[4] (49,3) -> (49,2)
```

Synthesis of e29a042 gave 37,405 LUT4, 5,587 CCU2C, 39,585 TRELLIS_FF, 1,054 TRELLIS_DPR16X4 and 99
DP16KD (23 a port: judge 7, log builder 8, engine 4, statistics 4; memory system 5, flash 2).

Not run on e29a042: the full-length set (it passed on 94d0439), `make ooc` for every unit (the changed
units were run out of context by unit, in the records above), `make model` (the models did not
change after 94d0439), `make coverage` (96.99 % at 67b89c3) and the golden build.
