# Log boundary: joint clear, overwrite accounting and the merge's take path

## Joint clear (ac21b7c)

The statistics clear and the log clear were two boundaries. With traffic running, the records made
between the statistics clear and the log's flush cycle were counted by the statistics and then emptied
by the flush, so the class counts could not be reconciled with the ring. A write of REG_LOG_CONTROL with
bits 2 and 5 set now makes one boundary. The merge holds the request until the flush and raises
`statistics_flush` in the flush cycle. That pulse clears PORT_LOG_DROPPED in every builder and the class
counters in every statistics unit. It goes straight from the merge to the ports, as `flush` does,
because the settings relay would land it two cycles late. The builders drop events stamped before the
flush for 2^20 cycles, which catches TIMEOUT records that carry their deadline. The statistics unit
therefore got the same filter on its class counters (cutoff, 20-bit window, a signed compare per
event lane), or a back-dated event would be counted but never logged. The release 1.0 configuration
stores bit 5 as 0.

The log unit bench now carries a statistics unit beside each builder, fed the same events. Two cases
clear with bit 5 in mid-traffic, with port 0 storming, a fifth of the events back-dated by up to 400
cycles, memory resets voiding writes, and a host reading a 1,024-record ring too slowly, once in keep
mode and once in overwrite mode. For every port and class the count read from the statistics unit must
equal the records made since the flush, the ring must hold them in order with gaps, and the gaps must
equal the sum of the drop counts:

```
clear: flush 35 cycles after the write, port 0 fifo held 510, dropped 11302
joint: 100243 made since the clear, 92545 missing from the ring, drop counts 92545 (ports 78548 4306 4339 4262, merge 58, overrun 1032), 108 back-dated across the clear, 11 memory resets
PASS joint_keep
PASS joint_overwrite
```

Both modes give the same counts, because the same records meet a full ring at the same moments. Keep
mode discards the new record where overwrite mode replaces an old one, and the two runs differ in the
commands written (2,242 and 2,488).

## Overwrite accounting

In overwrite mode a record that the merge overwrites between the host's REG_LOG_READ read and its
REG_LOG_READ write is counted in REG_LOG_OVERRUN, although the host read it before the overwrite. The
merge moves the read count when it takes a record, and the only thing it learns from the host is the
count in the write. It cannot tell a record that the host read from one that the host dropped because
its read showed it overwritten. Making the sum exact would need the card to remember the value of each
REG_LOG_READ read and REG_LOG_OVERRUN to fall at the write, which changes registers of release 2.0. So
the RTL is unchanged here and the interface manual bounds the excess instead. For a read returning R and
a write of C, the excess is min(C, R') - R or 0, where R' is REG_LOG_READ as the write lands. A write
that would move REG_LOG_READ back over an overwritten record is more than 2^k behind the merge and
ignored, which keeps R' - R as the upper bound. The excess is 0 in keep mode and whenever the ring keeps
a free slot.

## Take path (baf3c6a)

Re-created from the description of 99b3685. The take registers only `overwritten` (three bits), and
`read_count` and `log_overrun` add it in the next cycle, so the 32-bit overrun adder and the read count
adder no longer hang off the round-robin choice and `batch_four`. The compares on the unread count see
the new read count a cycle after that, while decisions are at least five cycles apart. A REG_LOG_READ
write in the cycle after a take still wins, and its distance check already uses the new `issue_count`.

Out of context (`UNITS=log_merge OOC_SEEDS=s flow/ooc`, one seed at a time, 100 MHz target):

| Merge | Commit | TRELLIS_COMB | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|---|
| release 2.0 | 79a357d | 2,049 | 120.71 | 114.97 | 125.75 |
| joint clear | ac21b7c | 1,940 | 130.02 | 127.98 | 129.47 |
| overwrite count a cycle late | baf3c6a | 1,778 | 135.91 | 133.71 | 137.63 |

The joint clear adds a few flops to the merge, and its drop of 109 TRELLIS_COMB against 79a357d is
Yosys mapping the same logic differently. The worst paths moved off the take:

```
79a357d seed 2  issue_count -> issue_count        1.67 ns logic, 7.03 ns routing
79a357d seed 3  issue_count -> log_overrun        1.67 ns logic, 6.28 ns routing
ac21b7c seed 2  issue_count -> read_count         2.94 ns logic, 4.87 ns routing
baf3c6a seed 1  turn -> post_left                 1.69 ns logic, 5.66 ns routing
baf3c6a seed 3  written_count -> log_wraps        2.45 ns logic, 4.82 ns routing
```

The take still steers `issue_count` and `post_left` through `batch_four`, and `turn -> post_left` is now
the merge's worst path out of context.

## Checks seen to fail

Each was planted in a throwaway copy and run with the log unit bench.

| Planted fault | Case | Result |
|---|---|---|
| class counts without the stamp filter | joint_keep, joint_overwrite | failed, port 0 counts 7 to 45 above the records made |
| `statistics_flush` one cycle after the flush | joint_keep, joint_overwrite | failed, statistics not cleared in the flush cycle, port 0 counts of two classes one short |
| REG_LOG_OVERRUN moved on one short per overwrite | overwrite | failed, 5,441 records unaccounted for |

## Tests

| Run | Commit | Result |
|---|---|---|
| `make lint`, and Verilator lint with `-GFIELD_UPGRADE=0` | baf3c6a | clean |
| log unit bench (`make -C tests/unit/log_dev sim`), register bench included | baf3c6a | 16 of 16 passed |
| `JOBS=1 tests/run` of log_clear_mid_traffic, log_ring_overrun, log_trigger, register_core_reset, ring_wrap_keep, ring_wrap_overwrite, ring_wrap_poll, smoke, storm_two_ports, storm_four_ports | baf3c6a | 10 passed, 0 failed |
| the same with `FIELD_UPGRADE=0`, and histogram_release1 | baf3c6a | 11 passed, 0 failed |
| `tests/run --ci`, field upgrade (`JOBS=1`, then `JOBS=2 --reuse` on the same content) | baf3c6a | 104 passed, 0 failed |
| histogram unit bench, statistics unit bench | baf3c6a | 8 of 8, 6 of 6 passed |

The register bench reads bit 5 of REG_LOG_CONTROL back in the field upgrade and as 0 from a release 1.0
register file on the same bus. `log_clear_mid_traffic` still clears the statistics and the log with two
writes. It passed in both configurations with the same figures, each port making 2 to 6 records more
than its ring and drop counts hold, the gap that the joint clear removes:

```
[tb_top] port 0: 967 made, 784 in the ring, 178 dropped, 69 made around the clear
[tb_top] port 1: 1028 made, 785 in the ring, 237 dropped, 62 made around the clear
```

## Not checked

The device was not placed and routed, so the effect on seed 1's core clock, where the take path limited
release 2.0, is not known, nor the timing of `statistics_flush`, which is a new long route from the
merge to the four statistics units. The statistics unit was not placed out of context, so its
TRELLIS_COMB against the growth limit it already misses is not known. Yosys alone (`flow/synth.tcl`
with `TOP=statistics`) gives the stamp filter's cost per port:

| Statistics unit | LUT4 | CCU2C | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| 79a357d | 2,186 | 203 | 1,242 | 4 |
| baf3c6a | 2,158 | 245 | 1,295 | 4 |

No top-level test sets bit 5 yet, so the joint clear is shown only by the unit bench. The excess bound
of the overwrite accounting is derived from the RTL and not measured.
