# Log boundary, host charge and overwrite tests

`log_clear_mid_traffic` used to clear the statistics and the log with two register writes and accepted
1 to 6 records a port that could have gone to either log. With bit 5 of REG_LOG_CONTROL the field
upgrade clears the class counts and PORT_LOG_DROPPED in the log's flush cycle, so the test now asks for
exact equality. Three more tests cover one-word host packets during a four-port storm and a host that
reads a ring behind in overwrite mode. The tests are in tests/top/log_host_tests.svh and
tests/lists/log_host.list. The release 1.0 configuration has no joint clear and keeps the former test
with its margin as `log_clear_mid_traffic_release1`.

## Joint clear

For every port the records of each class in the new ring never exceed the class count, and the
shortfall over all classes equals PORT_LOG_DROPPED. Drops are not counted per class, so this is exact
class by class only for a port that drops nothing or whose records are all of one class.
`log_clear_mid_traffic` therefore gives each dropping port one class. Ports 0 and 1 write every trace
candidate (SAMPLE_SHIFT 0) and port 2 only MISCOMPARE (every read corrupted, SAMPLE_SHIFT 31), all three
above their caps with full record FIFOs. Port 3 traces 1 in 8 below its cap with a few errors. The clear
is written 120 us into the scripts, twice, each time on a fresh start. For TRACE the expected count is
the number of sampled candidates among the last C candidates, where C is the card's TRACE count. The
total since the script start is taken from the reference, because the card's sampler runs on from the
start.

`log_clear_keep_full` fills a ring of 1,024 in keep mode with nobody reading. Trace stops at the
reserve, errors fill it and the full ring discards. The joint clear is written once the ring is full,
and the new ring fills and discards again before the scripts end. REG_LOG_OVERRUN is not split by port,
so every class is checked against its count from above and the total exactly: records made plus the
clear MARK equal records written plus all drop counts plus REG_LOG_OVERRUN.

```
[tb_top] port 2, in the ring/made: CLASS_MISCOMPARE 884/2648, dropped 1764
[tb_top] port 3, in the ring/made: CLASS_TRACE 333/333 CLASS_MISCOMPARE 1/1, dropped 0
[tb_top] after the clear: 3026 made and one MARK, 1024 written, 0 dropped, REG_LOG_DROPPED 0, REG_LOG_OVERRUN 2003
```

## One-word host packets

`storm_host_single_words` runs the traffic of `storm_four_ports` (every port at its cap, half the reads
corrupted) on 10,000 reads a port. From 40 us the host keeps four one-word packets queued in the bridge
and alternates MEM_WRITE to banks 0 and 1 with MEM_READ from banks 2 and 3, each packet to another row.
Every read is checked against a pattern written beforehand. Over a window from 80 us to near the end of
the scripts every port must log within 24 records of its cap, the tolerance of the storm test, and every
record must be in the ring or in PORT_LOG_DROPPED. `storm_host_single_words_full` runs 1,000 reads times
(LENGTH + 1) a port.

The card runs one packet at a time, and a one-word packet takes about 39 bridge cycles, mostly the SDRAM
round trip through both crossings. The host therefore reaches 1.56 M commands/s (6.2 MB/s). Even at
9 cycles a command that is about 14 M cycles/s, below the host's allowance of 22.5 M cycles/s, so the
cycle charge never holds a host back at the pins. The test gives the same figures, to the last record,
with the byte charge of 79a357d, and it cannot tell the two charges apart. The charge itself is shown by
the memory unit bench. The test does fail on a host that takes more cycles than the log can spare, as
the planted host cost below shows.

## Host a ring behind

`log_overwrite_behind` has two ports logging trace at their caps (100 MB/s) into a ring of 1,024 in
overwrite mode. The host follows the interface manual. It reads REG_LOG_WRITTEN and REG_LOG_READ, reads
up to 128 records, reads REG_LOG_READ again and drops the records below it, and writes its count, and it
stays about a ring behind. A record that the host kept can be overwritten before the write arrives and
is then also in REG_LOG_OVERRUN. For each read and write pair the test bounds that excess by the rise of
REG_LOG_OVERRUN from a read just before the REG_LOG_READ read to one just after the write, and by the
records kept in that pair. Records read plus REG_LOG_OVERRUN must lie between the records written and
that number plus the summed bound. The kept records are also judged against the reference and checked
for port order, and every record made must be written or dropped.

```
[tb_top] 59 polls, 11166 records written, 10 wraps, 2004 read, 5418 skipped, REG_LOG_OVERRUN 9166
[tb_top] read plus overrun exceeds written by 4, bound 8
```

## Results

Each row names the commit of the run. 37960db is c26d886 with the branches `log` (baf3c6a) and `memory`
(415fb20) merged. Later commits change only the short form of `storm_host_single_words` (884ef77) and
the fill of `log_clear_keep_full` (dcdad77, taken back in c3da0e6 apart from its waits). The column
"RTL of 79a357d" runs the same tests on the RTL before the merge, which has neither the joint clear nor
the cycle charge. Commands are `tests/run TEST` with
`JOBS=1` or `JOBS=2`, `LENGTH=100` (the default) for the full form and `FIELD_UPGRADE=0` for the release
1.0 configuration.

The short tests were run again at 88faec5, which merges the later documents of both branches with the
same RTL, and gave the same figures: `JOBS=2 tests/run log_clear_mid_traffic log_clear_keep_full
storm_host_single_words log_overwrite_behind` ended with 4 passed, 0 failed, and `FIELD_UPGRADE=0 JOBS=2
tests/run log_clear_mid_traffic_release1 storm_host_single_words log_overwrite_behind` with 3 passed,
0 failed (12 min 49 s for both).

| Test | RTL of 79a357d | Merged RTL | Figures with the merged RTL | Commit | Wall time |
|---|---|---|---|---|---|
| `log_clear_mid_traffic` | fail: REG_LOG_CONTROL reads 1, port 3 has 294 records made and not in the ring | pass | ports 0 to 2 exact with 1,740 to 1,773 dropped, port 3 exact with none | 37960db | 179 s |
| `log_clear_keep_full` | fail: 4,224 made and one MARK for 1,024 written and 2,003 discarded | pass | 3,026 made and one MARK = 1,024 written + 2,003 discarded, 16 errors a port in the reserve | c3da0e6 | 76 s |
| `storm_host_single_words` | pass, same figures | pass | host 1.56 M commands/s and 6.23 MB/s over 318 us, ports 49.9 to 50.1 MB/s, SDRAM 209.3 MB/s | 884ef77 | 179 s |
| `storm_host_single_words_full` | not run | pass | host 6,896 commands in 4,415 us (1.56 M commands/s, 6.25 MB/s), every port 50.0 MB/s, SDRAM 206.5 MB/s | 37960db | 1,158 s |
| `log_overwrite_behind` | not run | pass | excess 4, bound 8 | 37960db | 150 s |
| release 1.0: `log_clear_mid_traffic_release1` | | pass | 48 to 69 records a port made around the clear | 37960db | 93 s |
| release 1.0: `storm_host_single_words` | | pass | the figures of the upgrade, at 128 outstanding | 884ef77 | 184 s |
| release 1.0: `log_overwrite_behind` | | pass | the figures of the upgrade | 37960db | 154 s |

## Planted faults

Each check was run once on a copy of the RTL with one change. The unchanged RTL passes the same test
(table above).

| Copy | Test | Outcome |
|---|---|---|
| RTL of 79a357d, no joint clear | `log_clear_mid_traffic`, `log_clear_keep_full` | both caught (table above) |
| log RTL of baf3c6a, the joint clear of the class counts and PORT_LOG_DROPPED one cycle after the flush | `log_clear_mid_traffic` | caught in the first segment (port 2: 1,763 made and not in the ring, PORT_LOG_DROPPED 1,764), not in the second |
| same copy | `log_clear_keep_full` | not caught |
| log RTL of baf3c6a, REG_LOG_OVERRUN counting one per command instead of one per record overwritten | `log_overwrite_behind` | caught, 2,004 read and 2,296 overrun for 11,166 written |
| same copy | `ring_wrap_poll` | not caught, because its host keeps up and nothing is overwritten |
| RTL of 79a357d, byte charge | `storm_host_single_words` | not caught (see above) |
| RTL of 79a357d, 40 idle mem cycles after each host grant | `storm_host_single_words` on 5,000 reads | not caught, every port at 49.9 MB/s |
| merged RTL, 63 idle mem cycles after each host grant | `storm_host_single_words` on 5,000 reads | caught on port 2 only (264 records in 92.4 us, 289 at the cap) |
| same copy | `storm_host_single_words` on 10,000 reads | caught on all four ports (916 to 920 records in 320.9 us, 1,003 at the cap) |

## Not covered

A joint clear that is one cycle late is caught only when an event falls in the flush cycle. The storm
test had one such record in its first segment and none in its second, and the keep-mode test has far
fewer events. A keep-mode run with every trace candidate written was tried and dropped, because the
full record FIFOs then also drop the errors meant for the reserve. The TRACE check rests on the
reference's count of candidates since the script start, which is exact only while the reference sees
every completion at the pins. The release 1.0 configuration runs `log_clear_mid_traffic_release1` with
its old margin, because it has only the two separate clears.
