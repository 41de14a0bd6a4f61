# Full-length runs at 160 outstanding

The full-length tests ran once in the field upgrade configuration (`FIELD_UPGRADE=1`, REG_VERSION
`0x0002_0001`) at commit 76f7046, whose RTL is that of 34d7fe5 with the top-level `FIELD_UPGRADE`
parameter and no latency histogram. Each test read bit 0 of REG_VERSION at power-up and set 160
outstanding per port. The runs were made with Verilator 5.046 and `LENGTH=100`, three at a time on a
machine of 15 cores that also carried other work (load average about 11), at 29 to 33 simulated
microseconds per wall second:

```
LENGTH=100 JOBS=2 BENCH_DIR=build/full-a tests/run detection false_flags_shard1 false_flags_shard2 memory_worst
LENGTH=100 JOBS=1 BENCH_DIR=build/full-b tests/run long_round_trip_128 long_round_trip_160 false_flags_shard3 storm_four_ports
JOBS=3 tests/run retrain_timing detection_short memory_worst_short false_flags_short storm_two_ports full_rate_reads
LENGTH=10 JOBS=3 tests/run long_round_trip_128 long_round_trip_160 late_copy_after_retrain
```

`retrain_timing` and `late_copy_after_retrain` do not scale with the length, so their short run is
their whole run.

## Results

| Test | Outstanding | Result | Figures | Wall time |
|---|---|---|---|---|
| full_rate_reads | 160 | passed | 22.12 M judged completions/s on each port | 273 s |
| long_round_trip_128 | 128 | passed | 19.27 M/s on each port, round trip 6.64 us at the pins | 302 s |
| long_round_trip_160 | 160 | passed | 22.10 M/s on each port at the same round trip | 281 s |
| detection | 160 | passed | 14,065 of 14,067 faults reported (99.986 %), 69 clock losses, 0 hidden by a retrain, 0 false flags in 511,324 clean completions, no difference from the reference | 958 s |
| false_flags_shard1 to 3 | 160 | passed | 0 false flags in 3 x 1,212,000 = 3,636,000 clean completions (`sum_shards.py`: 0.000 per million) | 836, 822 and 804 s |
| memory_worst | 160 | passed | 22.22 M/s on every port, first to last completion; SDRAM 154.4 of 373 MB/s (fetch 4 x 14.39, log 66.49, host 30.38); storm port 50.31 MB/s of log with 86,973 records dropped and counted, clean ports 0 dropped | 654 s |
| storm_four_ports | 160 | passed | each port 3.08 to 3.12 M records/s (49.3 to 49.9 MB/s), SDRAM 207.8 of 373 MB/s | 111 s |
| retrain_timing | 160 held | passed | 160 RETRAIN a port; last tag retired 4.15, 4.13, 14.25 and 4.07 us after a clock loss, bad frames, silence and far-end training (limits 4.4, 6.87, 14.4 and 4.4 us); link usable 21.1 us after the clock returned and 21.4, 31.5 and 21.3 us after the alignment losses | 40 s |
| late_copy_after_retrain | 160 | passed | 160 RETRAIN, then 64 primary and 74 secondary STALE_EPOCH from the old copies, no TIMEOUT or MISCOMPARE in the new epoch | 27 s |

The two detection misses are printed below. The first was followed with `+show_tag=216` in a second run
of the same bench and seed, which reproduced the run. The card reported the late copy as the
reference predicted it, with a TIMEOUT of tag 216 generation 3 at core cycle 691,485 and a secondary LATE
at 691,861, so the miss lies in the score. The score lets a fault claim the first unclaimed primary
record of its tag and generation that is not too early, with no bound on how late it may be. An earlier
fault on tag 216 generation 3 can therefore have taken this TIMEOUT from a later use of the tag, which
would also explain why the reference shows no primary record left for it. The fault list was not
printed, so that earlier fault was not identified. The second miss is a completion frame fault that
the port's CRC_ERRORS count does not cover, and it was not traced. The release runs of 94d0439 and
34d7fe5 had 3 and 0 misses at 128.

```
[judge_reference] MISS port 0 FAULT_LATE tag 216 gen 3 detail 2711 at 9181862491 (no primary record predicted)
[judge_reference] MISS port 0 FAULT_CRC_COMPLETION_FRAME tag 215 gen 7 detail 13 at 17509790650
[tb_top] detection 99.986 % (14065 of 14067, 0 hidden), 0 false flags in 511324 clean completions
[tb_top] port 0: 19.27 M judged completions/s at 128 outstanding
[tb_top] port 0: round trip 6.64 us at the pins
[tb_top] port 0: 22.10 M judged completions/s at 160 outstanding
```

## Against 128 outstanding

The 128 column is the release run of 34d7fe5, except the long round trip, which is this run's
`long_round_trip_128`, and `retrain_timing`, whose figures are those of ffdc61c.

| Test | 128 outstanding | 160 outstanding |
|---|---|---|
| full_rate_reads | 22.12 M/s | 22.12 M/s |
| 6.64 us round trip | 19.27 M/s | 22.10 M/s |
| detection | 14,245 of 14,245 (100.000 %) | 14,065 of 14,067 (99.986 %) |
| false flags | 0 in 3,636,000 | 0 in 3,636,000 |
| memory_worst | 22.22 M/s, 154.5 MB/s | 22.22 M/s, 154.4 MB/s |
| storm_four_ports | 49.3 to 49.9 MB/s a port, 207.8 MB/s | 49.3 to 49.9 MB/s a port, 207.8 MB/s |
| retrain_timing, clock loss | 64 held, 4.15 us | 160 held, 4.15 us |

The round trips of the other tests are short enough for 128 outstanding to keep the line rate, so
160 changes none of their rates. The limit matters once the round trip passes 5.8 us. At 6.64 us,
128 outstanding give 19.27 M/s and 160 keep the line rate.

## Settings for 160

The SoC's request pool of 128 cannot hold 160 requests that the fabric does not take, so
`retrain_timing` and `late_copy_after_retrain` widen it to 256. Both raise the timeout to 3,750 cycles
(50 us). In `retrain_timing` the 160 held reads take about 7 us to issue, and the earliest would
otherwise time out before a silence of 14.4 us is detected. In `late_copy_after_retrain` the new reads
spend 15 us in the fabric. `detection` keeps its 3,750 cycles. Its longest clean turnaround was
39.1 us against the model's clean limit of 47 us, and no completion was held late.

## Not run

The release 1.0 configuration was not run at full length, and its full-length tests stay at 128
(figures of the release run of 34d7fe5). `detection_retrains`, `memory_budget` and `credit_pool_rate`
stay at 128 in both configurations and were not run here. The latency histogram was not in the RTL, so
these figures are to be taken again in the release run of the field upgrade.
