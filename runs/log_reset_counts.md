# Log counts across a reset

The tests in tests/top/log_reset_tests.svh place a reset on one command of the log merge. tb_top
watches the merge's memory port and keeps, for every ring slot, the four words last handed over to it
and whether that command got its done before a reset came. Four ports storm at their caps into a ring
of 1,024 records that nobody reads.

| Test | Reset | Placed on |
|---|---|---|
| `log_reset_in_write` | core | the first four-record command handed over from record 2,048 on, before its done |
| `log_reset_in_write_keep` | core | the command that fills the ring in keep mode |
| `log_reset_in_burst` | core | the first write of such a command at the SDRAM pins, so the controller cuts the burst |
| `log_memory_reset_full` | memory | the first four-record command handed over from record 2,048 on |

After the reset each test reads REG_LOG_WRITTEN, REG_LOG_POINTER, REG_LOG_WRAPS, REG_LOG_READ and
REG_LOG_OVERRUN and requires the following, from the specification's section "Counts of the ring".
REG_LOG_WRITTEN equals the records whose commands were confirmed by their done, and REG_LOG_WRAPS x
1,024 + REG_LOG_POINTER equals it. REG_LOG_READ lies at most one ring behind REG_LOG_WRITTEN and passes
no record still in the ring beyond those that the commands handed over before the reset overwrote
(records handed over less 1,024). REG_LOG_OVERRUN is at least REG_LOG_READ. Every slot from
REG_LOG_READ to REG_LOG_WRITTEN holds the words last handed over to it, from a command that was not
cut, and each port record among them matches a prediction of the reference made before the reset, in
its port's order. The core reset tests also want the reset MARK among those records. The memory reset
test reads the counts during the 200 us restart, and again with the whole ring once the log has
written for 5 us after the restart and has then been disabled.

## Run on the RTL of 7b6d106

`JOBS=4 tests/run log_reset_in_write log_reset_in_write_keep log_reset_in_burst log_memory_reset_full`
on the RTL of 7b6d106, and the same with `FIELD_UPGRADE=0`. Both configurations give the same lines,
and every test fails on REG_LOG_READ. Each takes 37 to 58 s of wall time for 0.66 to 0.97 ms
simulated.

```
[tb_top] core reset on the command of records 2044 to 2047, 0 of its 16 words written at the pins
[tb_top] after the core reset: REG_LOG_WRITTEN 2041, POINTER 1017, WRAPS 1, READ 1029, OVERRUN 1029, DROPPED 0
[tb_top] 469327507 ERROR after the core reset: REG_LOG_READ 1029, so 5 records still in the ring are skipped (8 cut)

[tb_top] core reset on the command of records 1023, 0 of its 4 words written at the pins
[tb_top] after the core reset: REG_LOG_WRITTEN 1021, POINTER 1021, WRAPS 0, READ 1, OVERRUN 1, DROPPED 0
[tb_top] 387967507 ERROR after the core reset: REG_LOG_READ 1, so 1 records still in the ring are skipped (4 cut)

[tb_top] core reset on the command of records 2044 to 2047, 7 of its 16 words written at the pins
[tb_top] after the core reset: REG_LOG_WRITTEN 2045, POINTER 1021, WRAPS 1, READ 1029, OVERRUN 1029, DROPPED 0
[tb_top] 469600173 ERROR after the core reset: REG_LOG_READ 1029, so 5 records still in the ring are skipped (4 cut)

[tb_top] memory reset on the command of records 2044 to 2047, 0 of its 16 words written at the pins
[tb_top] 457927483 ERROR during the memory restart: REG_LOG_READ 1028, so 4 records still in the ring are skipped (8 cut)
```

The merge of 7b6d106 moves REG_LOG_READ and REG_LOG_OVERRUN when it takes a record, so they count
records that were taken but never handed over, five of them in the core reset cases. In keep mode they
read 1 although only 1,020 records were unread, because the merge's registered compares still held the
full ring of before the reset when the MARK was taken. Every unread slot was whole and predicted (1,012
to 1,024 a test), because a reset rolls the ring back to the last done.

A first form of these tests required REG_LOG_WRITTEN to equal the records handed over. The
specification counts a record as written at its done instead, because a slot handed over but not
confirmed may be cut by a reset and must never be named as written, so the tests judge REG_LOG_WRITTEN
against the confirmed records. On 7b6d106 that check passes, and REG_LOG_READ fails as above.

## Run on the RTL that counts at the handover

The same four tests on the merge that moves REG_LOG_READ and REG_LOG_OVERRUN at the handover pass in
both configurations (4 passed, 0 failed each).

```
[tb_top] after the core reset: REG_LOG_WRITTEN 2041, POINTER 1017, WRAPS 1, READ 1024, OVERRUN 1024, DROPPED 0
[tb_top] after the core reset: 2048 records handed to the memory port, 2048 before the reset, 2041 confirmed, 8 cut: 2040 to 2043 2044 to 2047
[tb_top] after the core reset: REG_LOG_WRITTEN 1021, POINTER 1021, WRAPS 0, READ 0, OVERRUN 0, DROPPED 0
```

## The slot checks on a bad input

A copy of rtl/ in which a core reset sets the written count to the merge's issue count, instead of
rolling the issue count back, was run with `RTL_DIR` and `BENCH_DIR` pointing at the copy. The counts
then name the cut slots as unread, and the slot checks catch it.

```
[tb_top] after the core reset: slot 1021, cut by the reset, read as port 1 CLASS_MISCOMPARE           tag 18 gen 4 id 10 epoch 1 offset 0 t 24564 a 50ffed2b b 4709b9e1
[tb_top] 749122390 ERROR after the core reset: 4 slots whose write the reset cut are counted as unread
[tb_top] 749122390 ERROR after the core reset: 6 records out of their port's order
[tb_top] 749122390 ERROR after the core reset: port 1, 1 unread records not predicted
```

Slot 1021 got three of its four words before the burst was cut, and the record that the host would
read there is a mix of two. `log_reset_in_write` failed the same way on 8 slots.

## Not run or not checked

Near the full ring in keep mode the merge writes single records, so the keep test cuts a single-record
command. The records made are not reconciled with the ring and the drop counts across a core reset,
because the reset clears the class counts and empties the builders. REG_LOG_DROPPED after the memory
reset is reported and not checked. Every run used seed 1, so each reset lands on records 2,044 to
2,047 (1,023 in keep mode).
