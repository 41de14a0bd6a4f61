# Release run 1.0

`make release` ran from a clean checkout of commit 34d7fe5 (`git clone` of main, work tree clean,
Yosys 0.69+post, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0, Rumur v2025.02.02-1, `TEST_JOBS=8`)
on a machine of 15 cores that also ran one CI of the same commit for its first hour. It ended
`12 passed, 2 failed` in about 92 minutes. The runs of earlier commits follow below.

## Steps of 34d7fe5

| Step | Result | Time | Figures |
|---|---|---|---|
| lint | passed | 5 s | |
| model | passed | 588 s | five configurations pass (pipeline 52, 26 and 116 s, link 82 and 35 s), eleven planted faults found |
| four-state | passed | 154 s | 0 unknown control outputs after reset, 0 traffic errors |
| seeds | passed | 1,950 s | 4 of 4 seeds meet every timed clock and hold, table below |
| golden-pnr | passed | 1,985 s | seed 2 of the golden build meets every clock: core 83.17, mem 154.23 MHz |
| pack | passed | 24 s | 58,787 TRELLIS_COMB (70.3 %), 39,494 TRELLIS_FF, 1,046 TRELLIS_RAMW, 99 DP16KD, 36 IOLOGIC and 66 SIOLOGIC |
| bitstream | passed | 15 s | 1,430,854 bytes compressed |
| crossings | passed | 55 s | 216 crossings, 0 unsynchronized, 0 over bound (runs/crossings_seed2.txt) |
| io-budget | passed | 96 s | 26 margins, none negative (interface manual, "Timing budgets") |
| ooc | failed | 628 s | every unit met its target; the memory unit failed on `mem_forward_clock not reported` |
| coverage | passed | 1,785 s | 98.97 %, 3,252 of 3,286 lines (runs/coverage.md) |
| flash-image | passed | 33 s | boot pointer 0x00_0000, golden 0x10_0000, update slot 0x50_0000 (2,157,463 bytes each), jump table 0xFF_FF00 |
| test-full | failed | 4,246 s | 93 passed, 2 failed, the two listed in tests/known_misses |
| netlist-smoke | passed | 919 s | bench built in 663 s, smoke ran 247 s |

| Clock (target MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (75) | 81.56 | 85.05 | 84.71 | 85.81 |
| mem (133.33) | 163.56 | 152.51 | 159.54 | 158.93 |
| rx_sclk, worst port (100) | 136.67 | 135.63 | 132.73 | 134.26 |
| tx_sclk, worst side (100) | 112.64 | 119.59 | 122.12 | 123.67 |
| bridge (60) | 105.41 | 106.35 | 102.23 | 106.01 |

No seed had a hold violation, and all eleven global clock nets were routed on every seed, with osc,
bridge, mem and core on globals 0 to 3 and mem_forward on 10. The forwarded SDRAM clock has no data
path and is printed as not timed, as are the edge clocks.

![placement, seed 2 of 34d7fe5](release_1.0.png)

The two failures:

- `make ooc` stopped on the memory unit, whose table in flow/ooc_units.tsv still named
  `mem_forward_clock`. With the I/O cells exposed out of context that clock has no load, so nextpnr
  gave it no figure. The table was fixed after the release commit, and `UNITS=memory_system flow/ooc`
  on the same RTL then met every clock (mem 222.67, core 188.54, bridge 195.50 MHz against 177.8,
  100 and 80). The other units of the release run, each a third above its clock:

  | Unit | LUT4 | DP16KD | Clock (MHz) | Target |
  |---|---|---|---|---|
  | scoreboard | 3,806 | 7 | 124.81 | 100 |
  | bus_engine | 2,416 | 4 | 117.22 | 100 |
  | log_builder | 883 | 8 | 132.38 | 100 |
  | log_merge | 1,958 | 0 | 121.15 | 100 |
  | statistics | 1,796 | 4 | 109.97 | 100 |
  | register_file | 3,161 | 0 | 153.23 | 100 |
  | lvds_port | 3,559 | 0 | 150.88, tx_sclk 171.29, rx 176.21 | 100, 133.3, 133.3 |
  | memory_system | 4,023 | 5 | mem 222.67 | 177.8 |
  | host_interface | 1,167 | 0 | bridge 119.49, core 326.80 | 80, 100 |

- `make test-full` failed on `nested_loop_stop` and `loop_stop_pointer`, tests written this round
  from the specification and listed in tests/known_misses:

  ```
  [tb_top] 267484085 ERROR port 0 loop inside a loop body: 12 requests issued, 8 expected
  [tb_top] 347001622 ERROR port 0 PORT_SCRIPT_POINTER 001008, descriptor at 001110 stopped the script
  ```

### Full-length set of 34d7fe5

| Test | Result | Figures |
|---|---|---|
| detection | passed | 14,245 of 14,245 injected faults reported (100.000 %), every kind scored, 77 clock losses, 0 hidden by a retrain, 0 false flags in 510,144 clean completions |
| false_flags_shard1 to 3 | passed | 0 false flags in 3 x 1,212,000 = 3,636,000 clean completions (`sum_shards.py`: 0.000 per million) |
| memory_worst | passed | 22.22 M judged completions/s on every port, first to last completion; SDRAM 154.5 of 373 MB/s (fetch 4 x 14.39, log 66.51, host 30.39); storm port 50.32 MB/s of log with 86,970 records dropped and counted; clean ports 0 dropped |
| memory_budget | passed | 22.3 MB/s of 373 MB/s at 22.12 M/s a port |
| full_rate_reads | passed | 22.12 M judged completions/s on each port |
| credit_pool_rate | passed | 22.12 M/s against a line rate of 22.2 M/s, pool peak 8 |
| storm_four_ports | passed | each port 3.08 to 3.12 M records/s (49.3 to 49.9 MB/s), SDRAM 207.8 MB/s |
| detection_retrains | passed | 364 of 364 faults, 0 false flags in 24,352 clean completions |

The three misses of 94d0439 did not recur. They were never traced, and the only change to the judge
between the two commits is the epoch field of frame MALFORMED records, so the new figure says little
about them.

Not run in the release: the out-of-context memory unit with its fixed table (run separately, above),
a whole `.ci/run` (run beside it, and again on an idle machine, README), every figure that the
interface manual marks as assumed, and anything on a board.

## Earlier run of 94d0439

`make release` ran from a clean checkout of commit 94d0439 (`git clone -b integ`, work tree clean,
Yosys 0.69+post, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0, Rumur v2025.02.02-1) on a machine of
15 cores that also ran other jobs. It did not pass. Every seed missed a timed clock, so the steps that
need a routed committed seed were stopped by hand after the seeds, and the design was changed for
timing before a second set of runs (below).

### Steps of 94d0439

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
