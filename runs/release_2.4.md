# Release run 2.4

Release 2.4 mends six RTL defects that release 2.3 showed at its pins, adds the golden image's routing
and netlist to the sign-off checks, and checks every falling-edge bridge register against the low time.
Each defect has a new top-level test, written from the documents on the RTL of a6c3874 (release 2.3)
and seen to fail there in both configurations before the RTL was changed.

## Defects and their tests

| Defect | Test | On a6c3874 | After |
|---|---|---|---|
| `led` showed the PLL locks and a heartbeat, not the links | `led_link_state` | `led 0x7, expected 0x0` at power-on and at every later step | passes |
| PORT_CRC_ERRORS lost the last frames of a bad-frame burst | `crc_errors_retrain` | bursts of four gave +3 and +2, a burst of five +2 | passes, +4 for each burst of four |
| a start written while the port runs restarted the trace sampling count | `trace_start_while_running` | candidates 191, 199, 207 and 166 more written instead of 192, 200, 208 | passes |
| the record that fired the trigger went after the MARK, or was lost at POST_COUNT 0 | `trigger_record_post_zero`, `trigger_record_post_count`, `trigger_two_ports` | the slot before the MARK held another record, PORT_LOG_DROPPED 2 where 1 was due, neither of two ports' records written | passes |
| an error stop dropped the request waiting for a tag | `error_stop_waiting_request`, `error_stop_bad_descriptor` | the SoC saw 14 requests of 15 at limits 1 and 14, and 5 of 6 after op 7, an empty LOOP and a nested LOOP | passes |
| a memory reset between the calibration's pattern write and its restore left the pattern in word 0 | `memory_reset_in_calibration` | `word 000000 reads a55a3cc3 (the calibration pattern)` | passes |

Causes and mends, in the order of the table:

- `serenje_top` drove `led` from the PLL locks and a heartbeat. It now drives `link_up`.
- The receiver counted bad frames in rx_sclk and reset the count at every receive reset, and the count
  reached the core through a `value_sync` handshake, slower than the fault that ends the link. The
  link control added the count only while `link_up` was high, so a burst's last frames were lost. The
  count is now kept through receive resets, crosses in gray code through `bit_sync` as fast as the
  fault, and every step of it is added. Crossings: four handshakes and four held buses fewer, four
  gray crossings more.
- The relayed start went to the log builder's sampling restart even when the bus engine ignored it.
  The restart is now gated by the engine's `running`.
- The builder raised the trigger as the record entered its FIFO, and the merge wrote the MARK at once.
  Each builder now flags the records that raise the trigger while it is armed, offers no batch of four
  while one waits, and the merge writes the MARK once every port that raised the trigger has given up
  its flagged record. A raising record that finds its FIFO full still fires the trigger. The log unit
  bench's `trigger_storm` hung on a first version without that rule, because its triggering record is
  lost in a full FIFO.
- The bus engine cleared its issue register on every stop. It now keeps a request that passed its
  checks before a script's stop, and drops it only after a failed repair.
- The controller saved word 0 afresh in every calibration. A flag kept through memory resets now marks
  a calibration cut after its pattern write, and the next calibration keeps the words saved before the
  cut.

REG_VERSION reads `0x0002_0401` in the field upgrade and `0x0001_0400` in the release 1.0
configuration.

## Checks added to the release

The golden build's routing goes through `make golden-crossings` and `make golden-io-budget`, and its
netlist and configuration through `make golden-netlist-smoke` and `make golden-four-state`
(runs/golden_checks.md, which also gives the planted inputs that each check failed on). The interface
budget prints a margin for each of the ten falling-edge bridge registers against the low time, and
takes the falling-edge inputs' setup at the shortest high time (7.50 ns) and their hold at the longest
(9.17 ns), where half a period had overstated the setup margin by 0.83 ns.

## Release run of 396a3f6

`make release` ran from a clean checkout of commit 396a3f6 (`git clone` of main, work tree clean,
Yosys 0.69+post, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0, Rumur v2025.02.02-1) on a machine of
15 cores with nothing else running at its start. It installed the packages of flow/packages, found all
17 tools, and ended `38 passed, 2 failed` in 102 min of wall time.

| Step | Result | Time | Figures |
|---|---|---|---|
| packages, 17 tool checks | passed | 3 s | |
| lint | passed | 4 s | |
| check-unchanged | passed | 0 s | LPF and PLL settings identical to 34d7fe5 |
| model | passed | 329 s | five configurations pass, eleven planted faults found |
| host-rates | passed | 54 s | reading loop 88.8 MB/s at best; USB transport kept up at 22.2 MB/s |
| four-state | passed | 202 s | 0 unknown outputs after reset, 0 traffic errors, REG_VERSION `00020401`, REG_BOOT 0 |
| golden-seeds | passed | 1,203 s | 4 of 4 seeds meet every timed clock and hold |
| seeds | passed | 1,436 s | 4 of 4 seeds meet every timed clock and hold |
| pack | passed | 17 s | 63,771 TRELLIS_COMB (76.2 %), 41,828 TRELLIS_FF, 1,166 TRELLIS_RAMW, 99 DP16KD |
| bitstream | passed | 9 s | 1,498,391 bytes compressed |
| crossings, golden-crossings | passed | 36 s, 33 s | 207 crossings in each image, 0 unsynchronized, 0 over bound |
| io-budget, golden-io-budget | passed | 63 s, 67 s | 36 margins in each image, none negative |
| flash-image | passed | 22 s | both images 2,157,463 bytes; tests/cases/flash_update.txt matches the images |
| ooc | failed | 444 s | statistics 3,088 against its limit of 1,975 (known issue); every unit meets its clock on each of three seeds |
| netlist-smoke | passed | 736 s | bench built in 565 s, smoke 163 s, judged from the pins |
| test-full | passed | 3,461 s | field upgrade, 141 passed, 0 failed |
| host-tests | failed | 1,981 s | 241 passed, 1 failed: the unit test of the version still named REG_VERSION `0x0002_0401` release 2.3 |
| golden-netlist-smoke | passed | 692 s | bench built in 527 s, smoke 158 s |
| coverage | passed | 1,318 s | 99.19 %, 3,545 of 3,574 lines |
| golden-four-state | passed | 228 s | 0 unknown outputs, REG_VERSION `00010400`, REG_BOOT 1 |
| release1-full | passed | 4,299 s | release 1.0 configuration, 132 passed, 0 failed |

The host-tests failure is in the host program's unit test alone. It expected the field upgrade's
release number from REG_VERSION to be 2.3, and the version had been raised in 788a77d without it. The
test was mended in f4b1de7, and the step's command (`tests/host/run --full` with the update.bin of this
run) was run again alone from a clean checkout of f4b1de7: 242 passed, 0 failed in 1,947 s, 190 unit
tests and 51 end-to-end runs, 16 of them through the USB transport. No file that the images are built
from changed.

## Both images on four seeds

| Clock (target MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Golden 2 | Golden 1 | Golden 3 | Golden 4 |
|---|---|---|---|---|---|---|---|---|
| core (75) | 86.65 | 83.44 | 81.55 | 87.47 | 88.77 | 87.05 | 90.84 | 82.41 |
| mem (133.33) | 163.19 | 158.96 | 144.51 | 150.33 | 134.44 | 167.14 | 171.09 | 173.13 |
| bridge (60) | 83.81 | 86.87 | 83.59 | 82.62 | 106.70 | 98.15 | 99.27 | 103.91 |

Every rx_sclk and tx_sclk met its 100 MHz (worst 116.51 MHz, golden seed 2). No run had a hold
violation. Worst mem path of each run, from its report.json:

```
seed 2         6.13 ns  core_client[2].port.link_reset -> core_client[1] read response_fifo.write_valid, 4.71 ns routing
seed 1         6.29 ns  core_client[3].port.command_fifo.read_gray -> itself, 5.36 ns routing
seed 3         6.92 ns  host_port.command_fifo.read_data -> arbiter.eligible, 5.62 ns routing
seed 4         6.65 ns  memory.system_reset -> arbiter.change, 5.79 ns routing
golden seed 2  7.44 ns  core_client[3] read response_fifo.read_pointer_sync -> write_enable -> storage, 6.18 ns routing
golden seed 1  5.98 ns  host_port write_fifo.read_gray -> fetched_data, 4.69 ns routing
golden seed 3  5.84 ns  core_client[0] read response_fifo.write_gray -> storage, 4.53 ns routing
golden seed 4  5.78 ns  controller.bank_open -> controller.rp_ready, 4.17 ns routing
```

The golden build's committed seed meets the mem clock by 0.06 ns. Its worst path has 1.26 ns of logic
and 6.18 ns of routing, between a client's response FIFO pointer synchronizer and the write address of
its block RAM, both mem-side cells of the FIFO that the floorplan does not box with the arbiter. The
RTL of the mem domain changed only in the calibration store, and the same seed gave 165.34 MHz at
release 2.3, so the figure is the placer's spread on this seed. It is listed as a known issue and was
not worked on.

![placement, seed 2 of 396a3f6](release_2.4.png)

## Out of context

| Unit | TRELLIS_COMB | Growth against 34d7fe5 | Worst seed, MHz (target) |
|---|---|---|---|
| scoreboard | 3,789 | -0.4 % | 116.35 (100) |
| bus_engine | 2,524 | +4.5 % | 114.42 (100) |
| log_builder | 968 | +9.6 % | 140.06 (100) |
| log_merge | 1,891 | -3.4 % | 129.60 (100) |
| statistics | 3,088 | +71.9 %, limit exceeded | 110.01 (100) |
| register_file | 3,726 | +17.9 % | 169.00 (100) |
| lvds_port | 3,613 | +1.5 % | 138.79 (100), tx_sclk 158.13 (133.3), receive 162.87 (133.3) |
| memory_system | 4,059 | +0.9 % | mem 195.31 (177.8), core 181.88 (100), bridge 190.73 (80) |
| host_interface | 1,162 | -0.4 % | bridge 120.21 (80), core 293.26 (100) |

The log builder grows by the trigger flag in its FIFO and the count of flagged records, and the bus
engine by the stop rule of its issue register.

## Full-length figures

Every full-length figure is the same as in release 2.3, in both configurations:

| Test | Field upgrade (160) | Release 1.0 configuration (128) |
|---|---|---|
| `full_rate_reads` | 22.13 M/s a port | 22.13 M/s a port |
| `detection` | 14,054 of 14,054, none hidden, 0 false flags in 510,595 | 14,016 of 14,016, 0 false flags in 510,589 |
| `detection_retrains` | 441 of 441 | 338 of 338 |
| false-flag shards | 0 in 3,636,000 | 0 in 3,636,000 |
| `memory_worst` | 184.9 of 373 MB/s, host 59.20 MB/s | |
| `storm_four_ports` | 49.3 to 50.0 MB/s a port, 206.8 MB/s | |
| `storm_host_single_words_full` | host 1.52 M commands/s (6.08 MB/s), every port 50.0 MB/s, 206.3 MB/s | |
| `retrain_timing` | last tags retired 4.07 to 14.25 us after a loss, each within its limit, link usable 21.4 to 31.5 us | |
| `long_round_trip_160` / `_128` | 22.10 / 19.29 M/s a port | |
| `host_read_rate` | 59.46 MB/s, 58.96 with a REG_READ each block, 52.23 with refusals | |

`retrain_timing` reads PORT_CRC_ERRORS 4 on port 1, whose loss is the bad-frame rule's four frames.
The empty cells of the release 1.0 configuration passed in its set and were not read for this record.

## CI

| Commit | Wall time | Result | Note |
|---|---|---|---|
| 15cfc38 | not timed | 368 passed, 0 failed | ran beside two place and route runs; the start order was written again from its logs |
| b8db1ce | 18 min 1 s | 368 passed, 0 failed | nothing else running; the top-level and host sets ended at 972 s, the planted faults (14 of 14 caught) at 1,077 s |

The machine of this release is faster than that of release 2.3 (the same `flash_update` test took 231
CPU seconds against 381), which brings CI within its twenty minutes with the nine new tests in both
configurations.
