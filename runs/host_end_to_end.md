# Host program against the simulated card

The end-to-end tests of the host program ran against the top-level bench in its host-driven mode, with
the bench at 8b34e21 and the host package at 5216cb7, unpacked into build/ and taken through
`SERENJE_PYTHONPATH`. The command was `JOBS=4 tests/host/run --full`, which ended with
`11 passed, 0 failed` in 7 min 54 s of wall time. The `ci` set was then run again at 721d887
(`JOBS=4 tests/host/run --ci`, both benches built side by side in folders of their own) and ended with
`7 passed, 0 failed` in 4 min 42 s, bench builds included. The ring in keep mode, the core reset and both
memory resets were then added to the `full` set in the release 1.0 configuration, and those four runs
(`python3 tests/host/e2e/TEST.py release1` at 721d887, side by side) passed as well. The existing
top-level tests `smoke`, `reset_core`, `ring_wrap_overwrite` and `histogram_fixed_latency` pass at
721d887 with the bench's hooks and the reference's additions (`JOBS=4 tests/run` with those names).
The whole `full` set of 15 runs at 1daa3f7, which adds the comparison of the JSON records, ended with
`15 passed, 0 failed` in 8 min 49 s (`JOBS=4 tests/host/run --full`, same package). At 26268f2, where
the gap check counts memory reset requests from any source, the four-port, core reset and memory reset
tests passed again in both configurations (8 runs). The `ci` set also passed, 7 of 7 in 5 min 30 s, on a
throwaway tree of this branch merged with main at a09b2c6, which carries the host package, with the
package taken from that tree's own host/ (`JOBS=4 tests/host/run --ci`).

## Results

Simulated time is that of the program's last close of the socket, and bridge cycles are the bench's count
at that point. Records are those in the program's ring file against those the card wrote since the log
clear. The bench compared every one of the written records with the exact reference, whether the program
read it or the card wrote over it first. The rows come from the `full` run at 8b34e21, except those of
ring_keep, ring_core_reset and both memory resets in the release 1.0 configuration, which come from the
runs at 721d887.

| Test | Configuration | Simulated time (us) | Bridge cycles | Wall time (s) | Records read / written |
|---|---|---|---|---|---|
| four_ports | upgrade | 1,121 | 67,230 | 79 | 640 / 640 |
| four_ports | release1 | 1,105 | 66,282 | 74 | 637 / 637 |
| ring_overwrite | upgrade | 1,682 | 100,913 | 114 | 1,859 / 4,091 |
| ring_overwrite | release1 | 1,667 | 100,022 | 106 | 1,860 / 4,091 |
| ring_keep | upgrade | 1,649 | 98,945 | 106 | 3,296 / 3,296 |
| ring_core_reset | upgrade | 1,506 | 90,373 | 98 | 1,858 / 2,601 |
| memory_reset_inside | upgrade | 1,571 | 94,251 | 105 | 2,245 / 2,245 |
| memory_reset_between | upgrade | 1,568 | 94,095 | 109 | 2,244 / 2,244 |
| statistics | upgrade | 1,981 | 118,869 | 125 | 124 / 124 |
| statistics | release1 | 1,012 | 60,697 | 66 | 127 / 127 |
| ring_keep | release1 | 1,634 | 98,038 | 97 | 3,296 / 3,296 |
| ring_core_reset | release1 | 1,491 | 89,482 | 89 | 1,858 / 2,601 |
| memory_reset_inside | release1 | 1,547 | 92,819 | 96 | 2,247 / 2,247 |
| memory_reset_between | release1 | 1,554 | 93,241 | 102 | 2,247 / 2,247 |
| loaded_machine, quiet | upgrade | 1,121 | 67,230 | 68 | 640 / 640 |
| loaded_machine, 15 busy loops | upgrade | 1,121 | 67,230 | 182 | 640 / 640 |

About 500 us of every run is the SDRAM's power-up before the card answers. The statistics test in the
field upgrade reads 2,048 histogram bins, which takes 0.97 ms of simulated time at about 28 bridge cycles
a register read, so the other tests read the statistics without histograms. The bench runs at 15 to 19 us
of simulated time per second of wall time. The seven runs of the `ci` set took 574 s of wall time in
all at 721d887, and each of the two bench builds about 1.2 min of wall time on 4 cores.

Some lines from the bench's logs:

```
[host_driven] bookkeeping: 4091 written from 0, 1859 read, 2232 overwritten in 2 gaps, overrun 2235, dropped 0
[host_driven] port 0: issued 16000, completed 16000, 2045 records in the log, 2045 predicted, 0 missing, crc errors 0, retrains 0
[host_driven] bookkeeping: 3296 written from 0, 3296 read, 0 overwritten in 0 gaps, overrun 795, dropped 0
[host_driven] log: 4090 records made and 1 MARKs, 3296 written, 795 dropped or discarded
[host_driven] 449319276 memory reset forced in log read 3 (within its data)
[host_driven] bookkeeping: 2245 written from 0, 2245 read, 0 overwritten in 0 gaps, overrun 0, dropped 12
[host_driven] 735900000 core reset forced
[host_driven] port 0 before the core reset: 1301 records, 1302 predicted, 1301 matched
```

In the overwrite run the card's REG_LOG_OVERRUN (2,235) exceeds the program's overwritten count (2,232)
by 3. The interface manual allows this for records written over between the host's REG_LOG_READ read and
its write ("Where requests meet"), and the bookkeeping still balances (1,859 + 2,232 = 4,091). The
loaded-machine test gave the same ring file, bookkeeping, decoded records, statistics, judge answer,
command output and bench log in both runs, while the loaded run took 2.7 times the wall time.

## How the reference learns what the ring lost

`compare_log` takes one port's records and the number of predicted records that may be missing. It does
not know which records the ring lost, so handing it only the records that the program read would leave
every overwritten record as an allowance. The bench therefore keeps every record that the log merge
writes to the SDRAM (at its write-data handshake, numbered from the command's `issue_count`), and hands
`compare_log` all of them. The program's records must equal the card's at the same number in every bit,
its gaps must cover exactly the numbers it did not read, and only records that the card never wrote
(PORT_LOG_DROPPED, REG_LOG_DROPPED, and REG_LOG_OVERRUN in keep mode) are left as the allowance.
`compare_log` now also keeps the count of missing records per port for the summary line, and the
reference keeps every latency it counts for the histogram check.

## Checks seen to fail

Each check below was made to fail once, most of them with a throwaway copy of the host package under
build/. None of the copies is committed.

| Bad input | Test | What the bench printed |
|---|---|---|
| decoder with `gen` and `id` swapped | four_ports | `record 3 differs: file ... tag 140 gen 0 id 6 ... card ... tag 140 gen 6 id 0`, and 558 records differ in all |
| statistics with latency MIN and MAX swapped | four_ports | `port 0 id 0 read: latency min/max/sum 467/286/7949, expected 282/417/6845` |
| histogram bins read one bin too far | statistics | `port 0 histogram: bin 33 of MIN holds 0 and bin 355 of MAX holds 0` |
| reading loop that reads REG_LOG_READ back after writing it | ring_overwrite | `record 3067 counted overwritten, but it is in the ring at the end`, 1,024 errors |
| JSON records with one tag, or one class code, changed in an edited copy of `records.json` | (the harness's format comparison alone) | `record line 3: text 2 TRACE port=1 ... tag=1 ... and JSON {... "tag": 2 ...} differ` |
| no bench (`HOST_BENCH_UPGRADE=/nonexistent`) | four_ports | `FAIL four_ports upgrade ... no bench at /nonexistent/top/sim` and `0 passed, 2 failed` |
| runs without `--trace`, so the ring was never read three times | memory_reset_inside | `0 ring reads cut by the memory reset` |

The loaded-machine comparison failed on its first version, in which the two sessions used different
folders, with `command1.txt differs between the quiet and the loaded run`. The only difference was the
output path that the program prints, so both sessions now use one folder.

## REG_LOG_READ after a core reset

In both core reset runs the program counted records as overwritten that were still in the ring at the
end: record 1,577 in the field upgrade and records 1,577 and 1,578 in the release 1.0 configuration,
with 2,601 records written into a ring of 1,024. The program drops the records below REG_LOG_READ as it
reads it back, as the interface manual says, so the loss comes from the card. A throwaway copy of the
bench that printed the merge's counters around the reset (field upgrade, same command) showed this:

```
[probe] 735913333 request 1 reset 0 issue 2601 written 2600 read 1577 commands 1 in_flight 1
[probe] 735926667 request 0 reset 1 issue 2602 written 2600 read 1577 commands 2 in_flight 1
[probe] 735940000 reset 1 issue 2600 written 2600 read 1578
[probe] 736180000 reset 0 issue 2601 written 2600 read 1578
```

Records 2,600 and 2,601 had been taken, and each moved the read count on past the record whose slot it
was to write over. The core reset voided both and the ring resumed at 2,600, whose slot the MARK of the
reset took, but the read count stayed at 1,578. Record 1,577 was therefore never written over, yet
REG_LOG_READ (and REG_LOG_OVERRUN) count it as lost. The merge moves the read count at the take, before
the record is written, and a reset does not take back the advance of the records it voids. A memory
reset with the ring full in overwrite mode would likely do the same, which these tests do not reach. The
loss is small (the records in flight, up to one batch) and the bookkeeping stays balanced, but a host
loses records that it could have read.

## Release 2.3 judge

The judge was changed at 8a675f6 and run with `JOBS=2 tests/host/run --ci` (field upgrade and release
1.0 configuration benches built by the script), which ended with `124 passed, 1 failed` in 13 min 47 s:
109 unit tests and 15 of the 16 end-to-end runs passed. The new tests were then run in the release 1.0
configuration as well (`python3 tests/host/e2e/TEST.py release1`, two at a time). The RTL was that of
7b6d106, so the log still loses records across a core reset (design review row Y2).

The gap check is now made after every reset. Where a core or memory reset came, a gap in the ring's
last lap is allowed only where the SDRAM model's slot does not hold that record whole at the end, since
a slot whose write a reset cut is counted overwritten. On 7b6d106 `ring_core_reset` fails in both
configurations on the records that REG_LOG_READ passed over while they stayed in the ring:

```
[tb_top] 1516871340 ERROR record 1577 counted overwritten, but it is whole in the ring at the end
[tb_top] 1516871340 ERROR record 1578 counted overwritten, but it is whole in the ring at the end
```

The test stays in the `ci` set as a listed miss and must pass once the log counts advance at the
handover of a command's last word (the plan's section "The log after a reset").

Each prediction made before a core reset is now accounted. It matches a record in the ring, or a
record that its builder kept before the reset and that never reached the ring, because the reset
voided it, its FIFO was full, or keep mode discarded it. The first version failed
`ring_core_reset_keep` on one TRACE prediction stamped 5 core cycles before the reset request, which was
still on its way to the builder when the reset emptied the pipeline. Predictions stamped less than 8
core cycles before the request are therefore allowed and printed.

```
[host_driven] port 0 before the core reset at time stamp 62757: 1299 records, 1629 predicted, 1299 matched, 329 kept and never written, 329 of them predicted, 1 in the pipeline
```

PORT_FRAMES is compared once the harness has cleared every PORT_CONTROL, which takes the links down,
and the program's register writes now report their retrain causes to the bench as the bench's own
writes do (the first run failed `four_ports` on four link losses without a cause). The reference is the
count of good data frames that the SoC models sent in the card's epoch while its link was up, and a
frame that ends within 0.6 us before a change of the link may count or not. PORT_STATISTICS_LOST equals
the card's register, and the latencies counted plus it equal the requests that the reference finished
in time.

```
[host_driven] port 0: PORT_FRAMES 11186, 11175 good data frames sent while the link was up and 15 near a change of the link
```

| Test | Configuration | Before (7b6d106 judge) | After |
|---|---|---|---|
| ring_core_reset | upgrade | passed, gaps not checked after a reset | fails on records 1,577 and 1,578 (1,845 of 2,601 read) |
| ring_core_reset | release1 | passed, gaps not checked after a reset | fails on records 1,577 and 1,578 (1,844 of 2,601 read) |
| ring_core_reset_keep | upgrade, release1 | not present | passes, 2,601 of 2,601 read, REG_LOG_OVERRUN 655 (upgrade) |
| memory_reset_ring_full | upgrade | not present | passes, 2,213 of 3,990 read, 1,777 overwritten, REG_LOG_DROPPED 2 |
| four_ports | upgrade, release1 | passes, PORT_FRAMES and PORT_STATISTICS_LOST not compared | passes with both compared |
| error_codes | upgrade, release1 | 0x01 by a byte on the transport, the layer one response behind | 0x01 through `RawCommand` and from a stray byte, answers realigned |

A memory reset with the ring full shows a weakness of the reading loop. The reset refused the loop's
MEM_READ of record 1,576, but the REG_LOG_READ writes of that pass's later blocks were still taken, so
the card counted records up to 2,600 as read. The loop's write setting the count back to 1,576 came
after the log had written more than a ring past it and was ignored, and the loop then took the card's
count as the floor and passed over 1,024 records, most of which were still in the ring. The card's
REG_LOG_OVERRUN (759) does not count them, while the program's overwritten count (1,777) does, and
the bookkeeping still balances. The judge passes the test because every record in the ring's last lap
at the end was read.

A change of the loop was tried and then dropped. When the count read back in recovery was the loop's
own claim, the loop took REG_LOG_WRITTEN less a ring as its floor instead, and read REG_LOG_WRITTEN
after each block below the claim. On a replay at 10 MB/s with 900 records unread at the cut, it passed
over 152 records instead of 900. In `memory_reset_ring_full` it did worse, because the builders empty
their FIFOs after the restart faster than the bridge reads, so the loop chased records that the log
was writing over, while the old floor jumped ahead to records that lasted.

| memory_reset_ring_full, upgrade | Read | Overwritten (program) | REG_LOG_OVERRUN |
|---|---|---|---|
| loop of 998cfb5 | 2,213 | 1,777 | 759 |
| floor from REG_LOG_WRITTEN | 1,847 | 2,143 | 1,125 |

Both versions passed the four memory reset and overwrite tests in both configurations
(`JOBS=2 tests/host/run memory_reset_ring_full memory_reset_inside memory_reset_between ring_overwrite`,
118 passed, 0 failed), so the choice is one of policy, and the loop was left as it is.

## With the log count fix

The tree of fd84bc2 with `rtl/log/log_merge.sv` taken from the log count fix (branch head dbb3b86) was
unpacked under build/ and run with `JOBS=2 tests/host/run ring_core_reset ring_core_reset_keep
memory_reset_ring_full`, which ended with `115 passed, 0 failed` in 5 min 55 s. `ring_core_reset`,
`ring_core_reset_keep` and `memory_reset_ring_full` passed in both configurations, so the gap check
after a reset holds once the counts advance at the handover.

## Checks seen to fail in release 2.3

| Bad input | Test | What failed |
|---|---|---|
| card RTL of 7b6d106 (row Y2) | ring_core_reset | `record 1577 counted overwritten, but it is whole in the ring at the end` |
| packet layer of 7b6d106 with a stub `RawCommand` | unit tests of the packet layer | 11 of 34 fail, among them `[0, 0, 0, 0, 0, 0, 0, 0] is not an instance of CardError` for a cut read whose error comes 12,000 bridge cycles late |
| no margin for events on their way to the builder | ring_core_reset_keep | `prediction before the core reset neither in the ring nor voided by it: port 0 CLASS_TRACE ...` |
| program's register writes not reported as retrain causes | four_ports | `link lost at 794.380 us (core cycle 58804) without a cause` on each port |
| package copy whose `stats` reads PORT_FRAMES and PORT_STATISTICS_LOST swapped | four_ports | `port 0 statistics_lost: 11186 in the statistics, 0 in the card`, `PORT_STATISTICS_LOST 11186 with 561 latencies counted, the reference finished 561 in time` and `PORT_FRAMES 0, the soc models sent 11175 to 11190` on every port |

## Not run or not checked

- PORT_FRAMES is 0 in both core reset tests, because the ports are not enabled again after the reset,
  so there it checks only that nothing was counted.
- The frame reference comes from the SoC models' own deframer, and 15 or 16 frames a port near a link
  change are taken either way.
- The reading loop's skip after a memory reset with a full ring, above, is not fixed.
- CI's host step fails on `ring_core_reset` until the log count fix is merged, since host tests have no
  known-miss list.
- The `full` set was not run as a whole. Of it, only the three new tests ran in the release 1.0
  configuration.
- The histogram is held against the reference's latencies only within the time tolerance of 150 core
  cycles, because those latencies come from the pins.
- The bridge model's host-to-card buffer has no limit and the bench takes card bytes at every edge, so
  the program's window of packets in flight is not tested against the room of a real USB bridge.

## In the release run of 92aee26

The log count fix and the bridge model's 1,024-byte buffers are on main, and the `host-tests` step of
`make release` ran the whole `full` set in both configurations: 242 passed, 0 failed, 51 end-to-end
runs among them, `ring_core_reset`, `ring_core_reset_keep` and `memory_reset_ring_full` included
(runs/release_2.3.md). The items above about CI's host step failing on `ring_core_reset`, the `full`
set not run as a whole and the bridge model's unlimited buffer no longer hold. The others stand.
