# The log's counts across resets (1646fd4, 6bcc0c8, 43df38d)

## Cause

The merge moved REG_LOG_READ and REG_LOG_OVERRUN past the old records of a command's slots when it took
the command, before any word of it reached the memory port. A core reset or a memory reset voided such
a command, and the ring resumed at the last done, but the read count kept its advance. A host then
skipped up to 16 records (four commands of four) that were still whole in the ring (design review,
row Y2). Moving both counts to the done instead would let a host read a slot as its old record while
the new write had already reached the SDRAM or been cut part way (row Z1).

## Fix

The merge now tracks the records handed to the memory port, which moves when the port takes a
command's last word. Within 10 core cycles of a handover, REG_LOG_READ is pulled up to the handed count
less 2^k, and each record it passes counts one in REG_LOG_OVERRUN. The port releases no write before
it holds the last word, so no slot changes before its old record is retired. REG_LOG_WRITTEN,
REG_LOG_POINTER and REG_LOG_WRAPS stay on the done, so a slot whose write is still in flight, or was
cut by a reset, is never named as written. A reset therefore gives back the commands not yet handed
over and leaves the slots of the others counted as overwritten.

The plan moved REG_LOG_WRITTEN to the handover too. That was not done. A written count at the handover
names a slot whose write a reset can still cut, and only moving REG_LOG_READ past every older unread
record would hide it again. The unit case below fails on such a merge.

The catch-up is a two-stage pipeline of registered subtractions (floor, then excess), and it waits two
cycles after every move of the read count and skips any cycle with a host write. The first version
gated it with the host write's accept compare, which put that compare in front of the 32-bit overrun
adder and cost 18 MHz out of context. 6bcc0c8 gates it with the raw write strobe instead.

## Runs

`make -C tests/unit/log_dev sim`, now built with `--assert`, passed all 17 cases at 43df38d. The new
case `reset_in_write` lets writes land 30 cycles before their done, voids landed writes at a memory
reset and cuts the burst in progress after a random number of words, in a ring of 2^10 that a slow host
reads and that wraps 53 times:

```
reset_in_write: 104 memory resets, 90 after a write landed, 88 bursts cut, wraps 53, overrun 13187
kept 244960, in ring 41308, builder dropped 189287, merge dropped 1179, overrun 13187, memory resets 104
PASS reset_in_write
```

The case was seen to fail on three merges built from the same bench (assertions left out with
`+define+SYNTHESIS` for the two planted faults):

| Merge | Result |
|---|---|
| 7b6d106, counts at the take | `ERROR records unaccounted for: -8` (eight records counted twice) |
| written count moved at the handover | `ERROR ring record 487 (port 0, class 0) not expected here` |
| read count never caught up | `ERROR ring record 296 (port 1, class 0) not expected here` |

With `--assert`, the last of these stops the `overwrite` case first, at
`log merge: read count trails the handed count for 9 cycles` (bound then 8).

`tests/run` with `JOBS=2`, on the RTL of 6bcc0c8 (the assertion bound was 8 cycles then), ran a subset of the top-level tests that touch the log and the
resets, not the whole `--ci` set:

| Configuration | Tests | Result |
|---|---|---|
| field upgrade | smoke, reset_core, reset_memory, reset_memory_open_rows, log_trigger, log_ring_overrun, log_overwrite_behind, ring_wrap_overwrite, ring_wrap_keep, ring_wrap_poll, log_clear_mid_traffic, log_clear_keep_full | 12 passed, 0 failed |
| release 1.0 (`FIELD_UPGRADE=0`) | the same, with log_clear_mid_traffic_release1 in place of the two clears | 11 passed, 0 failed |

Both configurations print the same ring figures:

```
[tb_top] 4091 records written, 3 wraps, pointer 1019, REG_LOG_READ 3067, REG_LOG_OVERRUN 3067
[tb_top] 59 polls, 11166 records written, 10 wraps, 2004 read, 5402 skipped, REG_LOG_OVERRUN 9162
[tb_top] read plus overrun exceeds written by 0, bound 8
```

`JOBS=1 tests/host/run ring_core_reset` at 19a03b5 ran the host program against the simulated card
across a core reset, with 2,601 records written into a ring of 2^10, and passed in both configurations
(the host unit tests, 103, passed too). Record 1,577, which release 2.2 counted as overwritten while it
was still in the ring (runs/host_end_to_end.md), is now read:

| ring_core_reset | Read, release 2.2 | Read, 19a03b5 | Last gap, 19a03b5 |
|---|---|---|---|
| field upgrade | 1,858 of 2,601 | 1,860 of 2,601 | records 1,024 to 1,576 |
| release 1.0 | 1,858 of 2,601 | 1,859 of 2,601 | records 1,024 to 1,576 |

```
[host_driven] bookkeeping: 2601 written from 0, 1860 read, 741 overwritten in 2 gaps, overrun 743, dropped 0
```

Out of context (`tests/unit/engine_dev/ooc.sh log_merge`, seed 1, 100 MHz target):

| log_merge | TRELLIS_COMB | TRELLIS_FF | Max frequency |
|---|---|---|---|
| 7b6d106 | 1,758 | 666 | 139.68 MHz |
| 1646fd4 | 1,888 | 777 | 121.70 MHz |
| 6bcc0c8 | 1,845 | 777 | 131.93 MHz |

At 7b6d106 the critical path ran from `written_count` to the enable of `log_wraps`. At 6bcc0c8 it runs
from `issue_count` to the command size queue, through logic that the change did not touch. Out of context
these figures come from one seed each and say nothing of the routed core clock in the whole design.

`make synth pack` of the field upgrade at f4d7f3e took 4 min 36 s on a loaded machine. Against the
release run of 2a47e96, whose RTL is that of 7b6d106:

| Field upgrade, packed | 2a47e96 | f4d7f3e |
|---|---|---|
| TRELLIS_COMB | 63,506 | 63,620 |
| TRELLIS_FF | 41,656 | 41,767 |
| TRELLIS_RAMW | 1,166 | 1,166 |
| DP16KD | 99 | 99 |

`make pnr` of that netlist on the committed seed 2 met every clock with no hold violation. The core
clock's worst path is in port 2's histogram (`capture_row` to `stored_bin`), not in the log merge.

| Seed 2, field upgrade (MHz) | Target | 2a47e96 | 19a03b5 |
|---|---|---|---|
| core | 75 | 82.69 | 80.34 |
| mem | 133.33 | 134.73 | 157.65 |
| bridge | 60 | 86.13 | 89.15 |

A further `tests/run` with `JOBS=1` in the field upgrade passed register_core_reset,
host_read_memory_reset, fetch_memory_reset, host_write_drain_reset, memory_worst_short and
histogram_core_reset (6 passed, 0 failed).

`JOBS=2 tests/run --ci --reuse` in the field upgrade at 4d326c7 was stopped at the due time after 112
verdicts, all PASS (6 of them reused from the run above), and none failed. It had not reached its
closing count, so the whole set is not claimed.

## Not run

The whole `tests/run --ci` set was not completed in either configuration, nor the release 1.0 synthesis, nor
seeds 1, 3 and 4. One seed says little about the core clock's margin, and the drop from 82.69 to
80.34 MHz on seed 2 cannot be laid on the log merge from this run alone. The top-level test `log_reset_in_write`, which places a core reset
between a granted log write and its done, is written separately and was not run here. The host
end-to-end judge still excuses a gap after any reset, so `ring_core_reset` passing does not by itself
show that no whole record was skipped; the gap bounds above were read from its log. The log unit
bench has no core reset apart from power-on, so a core reset that cuts a write is covered only by the
merge's assertions in the top-level tests above. The unit bench is not part of `flow/ci`.
