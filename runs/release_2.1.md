# Release run 2.1

`make release` ran from a clean checkout of commit 520ffa2 (`git clone` of main, work tree clean,
Yosys 0.69+post, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0, `TEST_JOBS=6 RELEASE1_TEST_JOBS=7
COVERAGE_JOBS=6`) on a machine of 15 cores that also ran one trace of an old commit on three cores.
It ended `14 passed, 2 failed` in 73 minutes of wall time. Both images were placed and routed on four
seeds each, and the full-length sets ran in the field upgrade at 160 outstanding and in the release
1.0 configuration at 128.

## Steps of 520ffa2

| Step | Result | Time | Figures |
|---|---|---|---|
| lint | passed | 3 s | |
| check-unchanged | passed | 0 s | LPF and PLL settings identical to 34d7fe5 |
| model | failed | 0 s | `rumur not found`; see below |
| four-state | passed | 132 s | 0 unknown outputs after reset, 0 traffic errors |
| golden-seeds | passed | 1,090 s | 4 of 4 seeds meet every timed clock and hold |
| seeds | passed | 1,218 s | 4 of 4 seeds meet every timed clock and hold |
| pack | passed | 16 s | 63,616 TRELLIS_COMB (76.1 %), 41,800 TRELLIS_FF, 1,166 TRELLIS_RAMW, 99 DP16KD |
| bitstream | passed | 8 s | 1,499,876 bytes compressed |
| crossings | passed | 32 s | 216 crossings, 0 unsynchronized, 0 over bound |
| io-budget | passed | 59 s | 27 margins, none negative |
| flash-image | passed | 20 s | golden at 0x10_0000 and release 2.1 at 0x50_0000, 2,157,463 bytes each |
| ooc | failed | 426 s | every unit meets its clock; statistics 3,088 against its limit of 1,975 (listed) |
| netlist-smoke | passed | 625 s | bench built in 488 s, smoke 130 s, judged from the pins |
| test-full | passed | 3,496 s | field upgrade, 124 passed, 0 failed |
| release1-full | passed | 2,753 s | release 1.0 configuration, 115 passed, 0 failed |
| coverage | passed | 874 s | 99.14 %, 3,452 of 3,482 lines |

| Clock (target MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Golden 2 | Golden 1 | Golden 3 | Golden 4 |
|---|---|---|---|---|---|---|---|---|
| core (75) | 82.11 | 81.97 | 76.64 | 84.75 | 77.65 | 81.59 | 90.54 | 85.49 |
| mem (133.33) | 147.49 | 147.28 | 143.35 | 145.43 | 136.72 | 149.52 | 165.56 | 159.16 |
| bridge (60) | 95.90 | 101.88 | 105.02 | 99.94 | 107.42 | 105.16 | 109.73 | 103.75 |

No run had a hold violation, and every global clock net was routed on every seed.

![placement, seed 2 of 520ffa2](release_2.1.png)

`make model` failed because Rumur was not installed on this machine. After `apt-get install rumur`
(v2025.02.02-1) it ran in the same release checkout and passed in 361 s on a loaded machine: five
configurations pass (the largest 8.3 M states in 49 s and 20.6 M states in 63 s, the longest 77 s),
and all eleven planted faults are found (`model/run: all as expected`). `make ooc` failed on the
statistics unit's growth, known issue 1. The histogram's irreducible part (`histogram_core`) took
400 TRELLIS_COMB at 152.53 MHz.

## Full-length figures

| Test | Field upgrade (160) | Release 1.0 configuration (128) |
|---|---|---|
| `full_rate_reads` | 22.13 M/s a port | 22.13 M/s a port |
| `detection` | 13,991 of 13,991, 3 hidden, 0 false flags in 510,471 | 14,080 of 14,080, 0 false flags in 510,428 |
| `detection_retrains` | 441 of 441 | 338 of 338 |
| false-flag shards | 0 in 3,636,000 | 0 in 3,636,000 |
| `memory_worst` | 22.22 M/s a port, 184.9 of 373 MB/s | the same |
| `storm_four_ports` | 49.3 to 50.0 MB/s a port, 206.8 MB/s | the same |
| `storm_host_single_words_full` | host 1.56 M commands/s, every port 50.0 MB/s, 206.5 MB/s | the same |
| `retrain_timing` | 160 tags retired 4.13 us after a clock loss | 128 tags, 4.13 us |
| `long_round_trip_160` / `_128` | 22.10 / 19.29 M/s a port | 22.10 / 19.29 M/s a port |
| `host_read_rate` | 58.97 MB/s, 52.24 with refusals | the same |

Every top-level test ran with the exact reference, the sequence checks and the assertions on.

## After the release commit

2c907db fixes the receiver's bad-frame window, which had compared differences of a wrapping 16-bit
word count (design review, row T3, runs/completion_frame_miss.md). The link tests `bad_frames_far_apart`
(both configurations), `retrain_timing`, `length_word_bit`, `header_resync`, `clock_loss_held` and
`malformed_frames` passed with it. Both images were placed and routed again from a clean checkout of
6ec3890:

| Clock (MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Golden 2 | Golden 1 | Golden 3 | Golden 4 |
|---|---|---|---|---|---|---|---|---|
| core | 81.23 | 78.72 | 79.48 | 81.55 | 83.01 | 89.57 | 83.17 | 83.19 |
| mem | 152.84 | 150.20 | 129.94, missed | 155.13 | 141.62 | 151.17 | 153.68 | 143.84 |

The field upgrade met on three of four seeds and the golden build on four, with no hold violation.
The full-length sets, coverage, the netlist smoke test, the budgets and the crossing table were not
run again at 6ec3890, and the LVDS port was not placed out of context with the fix.

## CI

`.ci/run` of a clean clone of 6ec3890 with `CI=true` and an empty HOME, on the machine beside the
model run: 142 passed, 0 failed, exit status 0, in 844 s (14 min 4 s). Tests took 824 s, synthesis
and packing of both images 307 s and the planted faults 843 s, rows 15 and 16 among them. An earlier
clone of 6b35f72 failed the baseline of row 16, because the log unit bench did not read the statistics
unit's new bin-path file. 520ffa2 fixed that.
