# Release run 2.0

`make release` ran from a clean checkout of commit f8a3db4 (`git clone` of main, work tree clean,
Yosys 0.69+post, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0, Rumur v2025.02.02-1, `TEST_JOBS=9`)
on an otherwise idle machine of 15 cores. The field upgrade (`FIELD_UPGRADE=1`) is the image placed,
routed and tested at full length, and the golden build is the release 1.0 configuration. The run
ended `13 passed, 3 failed` in 35 minutes of wall time.

## Steps of f8a3db4

| Step | Result | Time | Figures |
|---|---|---|---|
| lint | passed | 3 s | |
| check-unchanged | passed | 0 s | LPF and PLL settings identical to 34d7fe5 |
| model | passed | 207 s | five configurations pass, eleven planted faults found |
| four-state | passed | 93 s | through SDRAM initialisation and traffic, 0 unknown outputs |
| golden-pnr | passed | 918 s | golden build (release 1.0 configuration) on seed 2 meets every clock, table below |
| seeds | failed | 1,026 s | seeds 2, 3 and 4 meet every timed clock and hold, seed 1 misses core; see below |
| pack | passed | 13 s | 63,359 TRELLIS_COMB (75.8 %), 41,312 TRELLIS_FF, 1,166 TRELLIS_RAMW, 99 DP16KD, 36 IOLOGIC and 66 SIOLOGIC |
| bitstream | passed | 7 s | 1,495,733 bytes compressed |
| crossings | passed | 24 s | 216 crossings, 0 unsynchronized, 0 over bound (runs/crossings_seed2.txt) |
| io-budget | passed | 42 s | 27 margins, none negative |
| ooc | failed | 259 s | every unit meets its clock; the statistics unit exceeds its growth limit, table below |
| test-full | passed | 1,292 s | 116 passed, 0 failed |
| coverage | passed | 850 s | 99.16 %, 3,413 of 3,442 lines |
| flash-image | passed | 13 s | golden at 0x10_0000 and the field upgrade at 0x50_0000 (2,157,463 bytes each), boot pointer and jump table as released |
| netlist-smoke | failed | 18 s | the bench did not build, see below |
| release1-ci | passed | 989 s | release 1.0 configuration, `ci` and `finding` sets, 96 passed, 0 failed (`flash_update` and `histogram_release1` among them) |

| Clock (target MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Golden, seed 2 |
|---|---|---|---|---|---|
| core (75) | 79.08 | 73.94, missed | 82.05 | 77.83 | 77.14 |
| mem (133.33) | 154.73 | 136.28 | 163.29 | 144.49 | 134.55 |
| rx_sclk, worst port (100) | 133.12 | 121.17 | 130.79 | 135.06 | 131.84 |
| tx_sclk, worst side (100) | 117.38 | 126.33 | 113.30 | 127.76 | 122.43 |
| bridge (60) | 111.46 | 101.54 | 107.50 | 110.24 | 109.52 |

No run had a hold violation, and all eleven global clock nets were routed on every seed.

![placement, seed 2 of f8a3db4](release_2.0.png)

The three failures:

- `make seeds` stopped with seed 1's nextpnr error (core 73.94 MHz, the log merge's take path,
  runs/upgrade_core_paths.md) before its summary. The summary, run by hand on the same four routings,
  printed "3 of 4 runs meet every timed clock and hold" and passed by its own rule, the committed seed
  and at least one other. The Makefile now lets every seed finish and leaves the verdict to the
  summary (commit after f8a3db4).
- `make ooc` failed on the growth limit of the statistics unit, a listed miss:

  | Unit | TRELLIS_COMB | 34d7fe5 | DP16KD | Limit | Clock (MHz), target 100 |
  |---|---|---|---|---|---|
  | scoreboard | 3,789 | 3,806 | 7 | 4,186 and 7, met | 118.54 |
  | bus_engine | 2,479 | 2,416 | 4 | | 111.58 |
  | log_builder | 938 | 883 | 8 | | 154.68 |
  | log_merge | 2,049 | 1,958 | 0 | | 125.75 |
  | statistics | 2,980 | 1,796 | 4 | 1,975 and 4, exceeded | 117.03 |
  | register_file | 3,433 | 3,161 | 0 | | 173.34 |
  | lvds_port | 3,574 | 3,559 | 0 | | 156.13, tx_sclk 162.71 |
  | memory_system | 4,043 | 4,023 | 5 | | mem 223.56 (177.8) |
  | host_interface | 1,162 | 1,167 | 0 | | bridge 124.95 (80) |

- `make netlist-smoke` did not build its bench, because the testbench passed `FIELD_UPGRADE` to a
  synthesized top level that no longer has the parameter:

  ```
  %Error-PINNOTFOUND: tests/top/tb_top.sv:38:18: Parameter not found: 'FIELD_UPGRADE'
  ```

  The bench now leaves the parameter out under `NETLIST`, and `make netlist-smoke` was run again in
  the release checkout on the same netlist with that one file changed: the bench built in 364 s and `smoke` passed on the
  synthesized netlist in 141 s.

### Full-length set of f8a3db4, field upgrade at 160 outstanding

| Test | Result | Figures |
|---|---|---|
| full_rate_reads | passed | 22.13 M judged completions/s on each port |
| long_round_trip_128 / _160 | passed | round trip 6.64 us at the pins: 19.29 M/s a port at 128, 22.10 M/s at 160 |
| detection | passed | 13,991 of 13,992 faults reported (99.993 %), 2 hidden by a retrain, 0 false flags in 510,543 clean completions, no difference from the reference; the miss is printed below |
| detection_retrains | passed | 441 of 441, 0 false flags in 24,237 clean completions |
| false_flags_shard1 to 3 | passed | 0 false flags in 3 x 1,212,000 = 3,636,000 clean completions (`sum_shards.py`: 0.000 per million) |
| memory_worst | passed | 22.22 M/s a port from first to last completion; SDRAM 184.9 of 373 MB/s (fetch 4 x 14.65, log 67.09, host 59.22; 67 ring blocks of 4 KB) |
| memory_budget | passed | 22.3 MB/s of 373 MB/s at 22.13 M/s a port |
| storm_four_ports | passed | each port 3.08 to 3.12 M records/s (49.3 to 50.0 MB/s), SDRAM 206.8 MB/s |
| credit_pool_rate | passed | 22.13 M/s against a line rate of 22.2 M/s, pool peak 8 |
| retrain_timing | passed | 160 tags retired a port: 4.13, 4.13, 14.25 and 4.07 us after a clock loss, bad frames, silence and far-end training (limits 4.4, 6.87, 14.4 and 4.4 us); link usable 21.4 to 31.5 us after the loss |
| late_copy_after_retrain | passed | 160 RETRAIN, then 64 primary and 74 secondary STALE_EPOCH, no DUPLICATE or LATE |
| host_read_rate | passed | 4 KB ring blocks at 59.47 MB/s, 58.97 MB/s with a pointer read each, 52.24 MB/s with refusals |
| bridge_refusal | passed | every byte once and in order with 5,243 random and 8,078 burst refusals |

```
[judge_reference] MISS port 2 FAULT_DROP tag 36 gen 8 detail 0 at 13342728524 (no primary record predicted)
[tb_top] detection 99.993 % (13991 of 13992, 2 hidden), 0 false flags in 510543 clean completions
```

The miss was not traced. Like the late-copy miss of the earlier run at 160 (runs/upgrade_160.md), it
has no primary record left for its tag and generation in the reference.

## Not run

The release 1.0 configuration was not placed apart from its golden build, and its full-length tests
were not run (its figures at 128 are those of 34d7fe5). Bitstream and flash image were not loaded into
a device.
