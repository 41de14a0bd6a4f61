# Log paths on the core clock after the release run of 94d0439

The release run placed and routed four seeds of commit 94d0439. On seed 2 the worst core path ran
inside port 3's log builder, from the record FIFO's write pointer to a flop that yosys had added
beside the FIFO's block RAM:

```
Info:   clk-to-q  0.40  0.40 Source core.port[3].log.fifo.write_pointer_TRELLIS_FF_Q.Q
Info:    routing  3.24  3.63 Net core.port[3].log.fifo.bank_row_LUT4_Z_4_D[1] (68,65) -> (73,63)
Info:    routing  1.06  8.02 Net core.port[3].log.fifo.fetch (75,61) -> (72,65)
Info:    routing  3.22  11.42 Net core.port[3].log.fifo.fetch_LUT4_D_Z[3] (72,65) -> (66,67)
Info:      setup  0.00  14.31 Source core.port[3].log.fifo.bank[1].storage.0.2_DOB9_TRELLIS_FF_Q.DI
```

The FIFO's output registers were declared as an unpacked array, which yosys took for a small memory
of its own. It then merged the read pointer into the block RAM as the address register, found the
read transparent to the write in the same cycle, and emulated that in fabric with an address compare
and 256 bypass flops. The fetch decision (write pointer minus read pointer, then not zero) fed the
next read address and so that compare. The output registers are now a packed array that yosys
merges into the RAM, the RAM carries `no_rw_check`, and emptiness is a pointer compare with no
subtractor. The room flags always leave the slot being fetched unwritten in that cycle, so no bypass
is needed, and the log bench now checks this on every port in every test.

The release reports also showed the log merge failing on seeds 3 and 4, next to the worst paths of
other units. The endpoint arrivals were read from the detailed net timings of each seed's
`report.json`:

| Seed | Merge endpoint | Arrival (ns) | Worst core path of the seed (ns) |
|---|---|---|---|
| 1 | `log_wraps` enable | 11.63 | 12.82 |
| 3 | `issue_count[21]` | 13.76 | 13.86 |
| 3 | `post_left[7]` | 13.63 | 13.86 |
| 4 | `issue_count[20]` | 13.41 | 13.78 |

In each case the take decision or the memory's done selected an addend in front of a carry chain.
The merge now forms `issue_count`, `written_count`, `post_left`, `read_count` and `log_overrun` for
one record and for four records from registers, with the wrap and last-record compares, and the
decision only selects between them. The class of the chosen record is tested per port before the
port is chosen.

## Results

Out-of-context runs use `flow/ooc` with the unit's clock at 100 MHz, three seeds.

| Unit | Commit | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|---|
| log_builder | e98aa4c | 1,250 | 130.28 | 130.63 | 135.10 |
| log_builder | 47d5312 | 883 | 126.44 | 132.38 | 129.05 |
| log_merge | e98aa4c | 1,754 | 108.93 | 112.76 | 110.55 |
| log_merge | a3d0bfb | 1,958 | 121.15 | 119.86 | 120.88 |

The read side of the builder's FIFO was compared by arrival time at its endpoints, from a seed 1
run of nextpnr with `--detailed-timing-report` on each out-of-context netlist:

| Endpoint | e98aa4c (ns) | 47d5312 (ns) |
|---|---|---|
| RAM read address (ADB) | 6.55 | 1.99 |
| bypass flops beside the RAM | 7.15 | removed |
| `read_pointer` | 4.88 | 5.43 |
| `fetched` | 4.38 | 4.97 |
| FIFO output (`bank_q` before, `read_data` after) | 5.79 | 5.71 |

The builder's worst path out of context was and still is the write side (trace count, keep, room
flag, RAM write enable), so its figure moves only with placement. Each builder's netlist lost 367
LUT4 and 510 flops (944 to 577 LUT4 and 1,099 to 589 flops in yosys). The merge's worst paths before
ran from `issue_count` or `unread` through the take decision and a carry chain to `log_overrun` or
`frozen` (8.87 to 9.18 ns). After the change they run from `unread` through the take decision to the
enables of `issue_count` or the select of `log_overrun` (8.25 to 8.34 ns).

The out-of-context figures were made with `UNITS="log_builder log_merge" OOC_SEEDS=... flow/ooc`.
The builder's seed 3 at e98aa4c was run from a clean export of that commit. The log bench
(`make -C tests/unit/log_dev sim`) passes all 14 tests at 47d5312 and a3d0bfb and prints the same
figures at both. With the
room flags planted one and two records too loose in a scratch copy, the new check failed `overload`
and `pairs` (`ERROR port 0 writes fifo slot 152 as it is fetched`). The top-level tests log_trigger,
late_ack_pairs, storm_two_ports, trigger_post_storm, log_clear_mid_traffic, ring_wrap_keep and smoke
pass at a3d0bfb (`JOBS=2 tests/run ...`, 7 passed, 0 failed).

## Not run

The whole device was not placed and routed after the change, so the figures above do not show
whether seeds 2, 3 and 4 now meet the core clock. The full CI set and `make synth` of the whole
design were not run. The builder's write side remains close on the full device, where port 3's
RAM write enables arrived at 12.59 ns on seed 1 against the 13.33 ns period.
