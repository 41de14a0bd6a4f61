# Judge, engine and statistics paths of the release seeds

The release run of commit 94d0439 missed the core clock on seeds 3 and 4 (72.17 and 72.57 MHz) and
passed it on seed 1 (78.02 MHz) with the same chain as seed 3 at its worst. On seeds 1 and 3 the
worst path started at port 1's training state, crossed to the engine as `link_up`, ran through the
engine's `repair_ready` into the scoreboard's `repair_valid` enable and back, picked up the decode of
the registered retirement (`retire_retrain`, `retire_repair_attempt`) as `repair_failed` and `halt`,
and ended on the enables of the engine's issue register, which loads about 105 flip-flops. Only
1.48 ns of it was logic:

```
seed 3  13.86 ns  link.control.state -> link_up (18,60)->(43,89) 2.90 ns
                  -> error_stop (31,78)->(40,88) 2.65 ns -> issue_seed CE (40,88)->(18,73) 3.24 ns
seed 1  12.82 ns  same chain, 11.34 ns routing
```

On seed 4 port 0's statistics chose the class to fold with a priority select over the pending
carries, read the upper counter bits from LUT RAM at that class and added the carries in the same
cycle. Five LUT levels of select came before the RAM and a 28-bit carry chain after it:

```
seed 4  13.78 ns  stats.pending[23] -> serve -> high (LUT RAM) -> folded carry -> high WD
                  2.50 ns logic, 11.28 ns routing
```

## Changes

The engine now admits requests and repairs on `link_ready`, a register of `link_up`. The issue
register still issues on the live `link_up`. A request or repair admitted in the cycle after the link
fell waits in the issue register, as one admitted just before it already could, and admission starts
one cycle later when the link comes up. The scoreboard gives `retire_exhausted`, set with the
retirement of an attempt-3 write that failed by timeout, gap or bad status, and the engine stops on
it alone instead of decoding four retirement fields. The scoreboard bench and the judge bench compare
the flag with that decode on every cycle.

The statistics unit registers the chosen class and its carries, and adds them in the next cycle. A
register read of a counter in that cycle holds the fold and adds the carries in flight to the value
read. A class chosen again right after its fold reads the written value, because the LUT RAM is read
asynchronously after the write edge. The new stats bench case `counter_reads` reads a counter 0 to
4 cycles after a burst of its class, 3,000 times.

## Results

The units were built with `flow/ooc` (one seed per call, `OOC_SEEDS=n UNITS=unit flow/ooc`) at
100 MHz, before from commit e98aa4c and after from the RTL of commit c5d710f. Out of context the
worst path of each unit is a block RAM read that these changes do not touch (the hazard table into
`conflict_stored`, the latency table into `read_data`, the tag table into `shape_bad_c`), so the
figures do not measure the paths that were changed. The engine's seed 1 fell from 119.89 to
108.65 MHz on the same hazard table path (8.34 ns before, 9.20 ns after). Their inputs are ports out of context, so the cross-unit
chain of seeds 1 and 3 cannot appear there.

| Unit | Figure | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 |
|---|---|---|---|
| bus_engine | MHz | 119.89 / 101.73 / 115.35 | 108.65 / 111.86 / 117.22 |
| bus_engine | LUT4 | 2,543 | 2,416 |
| statistics | MHz | 103.96 / 107.54 / 108.10 | 105.39 / 103.95 / 106.32 |
| statistics | LUT4 | 1,755 | 1,770 |
| scoreboard | MHz | 116.59 / 115.45 / 113.97 | 108.07 / 112.25 / 110.42 |
| scoreboard | LUT4 | 3,836 | 3,895 |

The scoreboard lost 4 to 8 MHz out of context. Its worst path is the same on every seed before and
after, from the tag RAM to `shape_bad_c`, but the entry select in front of it was mapped with four
mux levels instead of two (8.58 ns before, 9.25 ns after on seed 1). The new flag adds a load on the
entry select, which may have changed the mapping, and 59 LUT4 more is more than one flag needs. This
was not looked into further. The unit still meets 100 MHz on every seed.

```
before seed 1  8.58 ns  tag_entries.memory DOA16 -> stage_d_write ... -> shape_bad_c   5.52 ns logic
after  seed 1  9.25 ns  tag_entries.memory DOA16 -> stage_e_issue ... -> shape_bad_c   5.89 ns logic
```

The paths of the release seeds were counted in cells on the out-of-context netlists of seed 1, from
the named source to the named flip-flop inputs:

| Path | Before | After |
|---|---|---|
| engine input `link_up` to `issue_seed` enable | 5 LUT4 | none |
| engine input `link_up` to `issue_full` | 6 LUT4 | 3 LUT4 (live issue handshake) |
| engine input `retire_retrain` to `issue_seed` enable | 5 LUT4 | none |
| engine input `retire_exhausted` to `issue_seed` enable | | 4 LUT4 |
| statistics, any flop to the `high` LUT RAM data | 11 LUT4 and mux cells, 14 carry cells | 6 LUT4 and mux cells, 14 carry cells |

The whole device was placed and routed with these changes and nothing else, at commit c5d710f
with the Makefile's pnr command and `--threads 1`, on seeds 3 and 4. The core clock still misses, at
68.57 MHz (seed 3, 72.17 before) and 73.61 MHz (seed 4, 72.57 before), but on both seeds its worst
path has moved out of the judge, engine and statistics into the log merge. The mem clock gave
116.36 MHz on seed 3 and 139.78 MHz on seed 4. Only the worst path of each clock is reported, so
these runs show that the chains are no longer the worst, not by how much they improved. Seed 1 was
not routed.

```
seed 3  14.59 ns  core.merge.unread -> ... -> core.merge.post_left            2.17 ns logic, 12.42 ns routing
seed 4  13.58 ns  core.port[0].log.record_ready -> ... -> core.merge.log_overrun  3.29 ns logic, 10.29 ns routing
```

## Checks

| Check | Result |
|---|---|
| `make lint` | clean |
| `iverilog -g2012` of statistics, bus_engine and scoreboard with the package | elaborates |
| engine bench, `make -C tests/unit/engine_dev lint sim` | 18 of 18 pass |
| stats bench, `make -C tests/unit/stats_dev lint sim` | 6 of 6 pass |
| `JOBS=1 tests/run retrain_cut_repairs write_repair repair_after_end dropped_write_repairs statistics_every_id smoke reset_port` | 7 passed, 0 failed |
| `JOBS=1 tests/run --reuse clock_loss_held retrain_timing retrain_cut_message model_retrain_pool detection_short gap_retired_retrain reset_core` | 7 passed, 0 failed |
| judge bench, `tests/unit/judge_dev/run.sh` | PASS, 0 errors |
| `tests/run scoreboard` | 24 passed, 0 failed |
| engine four-state reset check, `make -C tests/unit/engine_dev xcheck` | PASS |

Each new check was seen to fail on a scratch copy with a planted fault. With `retire_exhausted` set
regardless of the attempt, the judge bench failed with 3 errors, and with it set on a retrain cut it
failed with 1 (`ERROR 8706: retire_exhausted 1 does not match the retirement`). With the engine's
`repair_failed` tied low, the engine bench's `repair_failed` case failed (`ERROR end state done 1
error_stop 0 code 0`) and `repair_retrain` still passed. With the carries in flight left out of the
read value of statistics.sv, `counter_reads` failed with 53 wrong reads (the first `ERROR round 25
class 2: read 96 expected 112`). The five older stats cases check counters only after traffic has
stopped, so they do not cover that case.

The other 35 tests of the ci and finding lists and the engine bench's out-of-context script were not
run.
