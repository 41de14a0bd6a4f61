# Release run 2.3

`make release` ran from a clean checkout of commit 92aee26 (`git clone` of main, work tree clean,
Yosys 0.69+post, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0, Rumur v2025.02.02-1) on a machine of
15 cores with nothing else running. It installed the packages of flow/packages, found all 17 tools,
and ended `34 passed, 2 failed` in 144 min 31 s of wall time.

## Steps of 92aee26

| Step | Result | Time | Figures |
|---|---|---|---|
| packages, 17 tool checks | passed | 4 s | |
| lint | passed | 4 s | |
| check-unchanged | passed | 0 s | LPF and PLL settings identical to 34d7fe5 |
| model | passed | 411 s | five configurations pass, eleven planted faults found |
| host-rates | failed | 73 s | reading loop 66.6 MB/s at best; USB transport lost records at 22.2 MB/s, 18.7 MB/s at best |
| four-state | passed | 599 s | 0 unknown outputs after reset, 0 traffic errors |
| golden-seeds | passed | 1,787 s | 4 of 4 seeds meet every timed clock and hold |
| seeds | passed | 1,927 s | 4 of 4 seeds meet every timed clock and hold |
| pack | passed | 20 s | 63,886 TRELLIS_COMB (76.4 %), 41,781 TRELLIS_FF, 1,166 TRELLIS_RAMW, 99 DP16KD |
| bitstream | passed | 11 s | 1,503,769 bytes compressed |
| crossings | passed | 50 s | 216 crossings, 0 unsynchronized, 0 over bound |
| io-budget | passed | 88 s | 27 margins, none negative |
| flash-image | passed | 25 s | both images 2,157,463 bytes; tests/cases/flash_update.txt matches the images |
| ooc | failed | 678 s | statistics 3,088 against its limit of 1,975 (known issue); every unit meets its clock on each of three seeds |
| netlist-smoke | passed | 1,076 s | bench built in 804 s, smoke 260 s, judged from the pins |
| host-tests | passed | 2,879 s | 242 passed, 0 failed: 190 unit tests, the stand-in's 14 libftdi1 calls and 51 end-to-end runs, 16 through the USB transport |
| test-full | passed | 5,277 s | field upgrade, 132 passed, 0 failed |
| coverage | passed | 1,667 s | 99.18 %, 3,516 of 3,545 lines |
| release1-full | passed | 6,252 s | release 1.0 configuration, 123 passed, 0 failed |

The run took 144 minutes against 85 for release 2.2, most of it in the two full-length sets, which
ran beside the routings and the host set.

## Both images on four seeds

| Clock (target MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Golden 2 | Golden 1 | Golden 3 | Golden 4 |
|---|---|---|---|---|---|---|---|---|
| core (75) | 86.45 | 79.49 | 84.39 | 83.97 | 85.99 | 86.87 | 87.53 | 86.90 |
| mem (133.33) | 151.75 | 164.39 | 174.31 | 157.70 | 165.34 | 165.65 | 158.86 | 167.06 |
| bridge (60) | 93.43 | 85.72 | 85.14 | 93.65 | 94.67 | 88.78 | 99.86 | 97.63 |

Every rx_sclk and tx_sclk met its 100 MHz (worst 121.18 MHz, tx_sclk[0] of seed 4). No run had a
hold violation.

Worst mem path of each field upgrade seed, from its report.json. At release 2.2 (2a47e96, RTL of
4209015) seeds 1, 3 and 4 missed on the arbiter's pick and its grant (runs/closure_2_2.md):

```
2a47e96  seed 1  7.93 ns  arbiter.eligible[1] -> pick carry chain -> chosen LSR, 5.84 ns routing
2a47e96  seed 3  7.56 ns  arbiter.eligible[1] -> pick carry chain -> chosen LSR, 5.58 ns routing
2a47e96  seed 4  7.65 ns  arbiter.grant_next -> core_client[0].port.command_pop -> change LSR, 6.61 ns routing
92aee26  seed 2  6.59 ns  controller.bank_open -> controller.wait_rp, 5.17 ns routing
92aee26  seed 1  6.08 ns  host_port.link_reset -> host_port read response_fifo.write_valid, 4.66 ns routing
92aee26  seed 3  5.74 ns  host_port.link_reset -> host_port read response_fifo.write_valid, 4.32 ns routing
92aee26  seed 4  6.34 ns  core_client[3] read response_fifo.read_pointer -> its block RAM, 5.02 ns routing
```

No arbiter path is among them. Worst core path of each field upgrade seed:

```
seed 2  11.57 ns  port[1].stats.cutoff -> port[1].stats.pending, 8.62 ns routing
seed 1  12.58 ns  port[0].link.control.returned -> port[0].engine.sender.word_address, 9.57 ns routing
seed 3  11.85 ns  port[0].log.fifo.read_valid -> merge.issue_advance, 10.06 ns routing
seed 4  11.91 ns  port[0].stats.binned.capture_row -> port[0].stats.binned.stored, 10.09 ns routing
```

![placement, seed 2 of 92aee26](release_2.3.png)

## Out of context

`make ooc`, three seeds, judged on the worst seed since 6d43dd2. Before that commit the summary printed
the best seed and judged on it, so the memory system's seed of 169.64 MHz at 2a47e96 was printed as
met. The new summary was seen to fail on a made-up folder of three reports (mem 191.79, 194.74 and
169.64 MHz: `MISSED`, exit 1) and on a folder with one report missing (exit 1).

| Unit | TRELLIS_COMB | Clock, worst seed (seeds) | Target |
|---|---|---|---|
| scoreboard | 3,789 | 116.35 (116.35, 118.54, 118.51) | 100 |
| bus_engine | 2,452 | 113.33 (118.92, 113.33, 119.75) | 100 |
| log_builder | 938 | 136.91 (154.68, 136.91, 152.72) | 100 |
| log_merge | 1,845 | 132.17 (136.82, 139.02, 132.17) | 100 |
| statistics | 3,088 | 110.01 (111.07, 110.01, 111.51) | 100 |
| register_file | 3,726 | 169.00 (169.66, 169.12, 169.00) | 100 |
| lvds_port | 3,597 | 142.65, tx_sclk 150.76, rx 174.79 | 100, 133.3, 133.3 |
| memory_system | 4,068 | mem 191.68 (191.79, 194.74, 191.68), core 179.76, bridge 193.84 | 177.8, 100, 80 |
| host_interface | 1,162 | bridge 120.21, core 293.26 | 80, 100 |
| histogram_bins | 479 | 141.28 | 100 |
| histogram_core | 400 | 143.39 | 100 |

The step fails on the statistics unit's growth, 3,088 TRELLIS_COMB against 1,975 (+71.9 % over
1,796 at 34d7fe5), as at release 2.2.

## Full-length figures

| Test | Field upgrade (160) | Release 1.0 configuration (128) |
|---|---|---|
| `full_rate_reads` | 22.13 M/s a port | 22.13 M/s a port |
| `detection` | 14,054 of 14,054, none hidden, 0 false flags in 510,595 | 14,016 of 14,016, 0 false flags in 510,589 |
| `detection_retrains` | 441 of 441 | 338 of 338 |
| false-flag shards | 0 in 3,636,000 | 0 in 3,636,000 |
| `memory_worst` | 184.9 of 373 MB/s, host 59.20 MB/s, no record lost on the clean ports | |
| `storm_four_ports` | 49.3 to 50.0 MB/s a port, 206.8 MB/s | |
| `storm_host_single_words_full` | host 1.52 M commands/s (6.08 MB/s), every port 50.0 MB/s, 206.3 MB/s | |
| `retrain_timing` | last tags retired 4.07 to 14.25 us after a loss, each within its limit, link usable 21.4 to 31.5 us | |
| `long_round_trip_160` / `_128` | 22.10 / 19.29 M/s a port | |
| `host_read_rate` | 59.46 MB/s, 58.96 with a REG_READ each block, 52.23 with refusals | |

`memory_worst`, `storm_four_ports`, `storm_host_single_words_full` and `host_read_rate` are the
full-length measurements of the arbiter whose grants now come six cycles apart. Against release 2.2
every figure is the same except the host's one-word commands, 1.52 against 1.56 M/s (6.08 against
6.25 MB/s), and the REG_READ and refusal rates of `host_read_rate`, 0.01 MB/s lower. The drop of the
one-word commands was not traced to a cause. Every log port still reached its cap of 50.0 MB/s.

Every top-level test ran with the exact reference, the sequence checks, the retrain cause check and
the assertions on, and on the bridge model with the part's 1,024-byte buffers. The empty cells of the
release 1.0 configuration passed in its set and were not read for this record.

## The failed host-rates step and its fix

```
 22.2 MB/s  lost records  read  1172467  overwritten  4377533  packets 146964  short 294  status only 0  wall 4.25 s
 18.7 MB/s  kept up       read  4682812  overwritten        0  mismatched chunks 0  packets 147492  short 300  status only 0  wall 4.23 s
lost records at 22.2 MB/s, best rate kept up with 18.7 MB/s
```

The USB rate stand-in and the replayed card ran their own work in the program's thread on the wall
clock, about half of the process's time in a profile. 15bfacd takes that work out of the stand-in's
clock and keeps the waits for a packet's moment in it (runs/host_usb_rate.md). The step's own command
was then run by hand from a clean checkout of 15bfacd with nothing else running and passed in 46 s:
the reading loop kept up with 72.8 MB/s at best, and the USB transport with 22.2 MB/s, and with
29.5 MB/s at best in a search from 35 MB/s. The rest of the release was not run again for it, since
15bfacd changes that script alone.

## Not done

The host set was not run again after 15bfacd, which changes no file that it uses. The golden build's
seeds were read clock by clock and not path by path. The release 1.0 configuration's full-length
figures other than those in the table were not read.

## CI

`.ci/run` on clean clones of main with `CI=true` and an empty HOME, nothing else running. The
machine is slower than the one of release 2.2's records: the same netlist smoke bench built in 804 s
against 509 s, and the model step took 411 s against 259 s.

| Commit | Wall time | Result | What changed before it |
|---|---|---|---|
| 15bfacd | 24 min 46 s | 362 passed, 0 failed | top-level tests 1,448 s on nine cores; the set ended on long tests started last |
| 7617026 | 22 min 17 s | 359 passed, 0 failed | C++ of the benches at -O2, the longest tests first, three host runs moved to the full set |
| af9ddfb | 20 min 35 s | 359 passed, 0 failed | ccache for the benches, shared with the planted faults' copies; tests on two thirds of the cores |
| ee40be6 | 20 min 7 s | 359 passed, 0 failed | tests on four fifths of the cores, faults on four fifteenths; the tests ended at 1,098 s, the faults at 1,203 s |
| f5f79ed | 21 min 4 s | 359 passed, 0 failed | faults on a third of the cores; the tests ended at 1,219 s, the faults at 1,260 s, and 287 CPU minutes against 268, so the split of ee40be6 was set back |

In the run of 15bfacd the simulations of the top-level tests took 10,329 CPU seconds and those of the
host set 2,137. The whole run took 302 CPU minutes, more than 20 minutes of the 15 cores. The host set's
`ring_keep`, `flash_resume` and the release 1.0 configuration's `flash_update` now run in its full set
only, which the release runs. The planted faults' copies built their benches from ccache: a copy with
one changed line of the statistics unit built in 39 CPU seconds against 272 for the first build.
