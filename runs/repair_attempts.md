# Repair attempts after lost request frames and retrains

A fault of the testbench and one of the scoreboard made the card and the reference judge disagree on
REPAIR_FAILED records, in opposite directions. The SoC model is the source of every detection figure,
so both were traced.

## Lost request frames

The full-length `detection` run at 5c525f4 (`LENGTH=100`) reported every fault, but the reference
predicted 42 REPAIR_FAILED records that the card never gave, all with address 0. The SoC model reported
a dropped request frame with each request's header and no address, so the reference entered every lost
write with address 0 and, once it had timed out, kept a pending repair keyed by ID, address 0 and
length. The card's repair carries the real address and never matched it. The next lost write of the
same ID and length then matched the old pending repair and took over its attempt count, so every
fourth such write reached attempt 3 in the reference only.

The model now reports every request of a dropped frame through `request_lost` with its real address,
and the reference enters the lost write under the key that the card uses. The directed test
`dropped_write_repairs` loses six request frames of 4-byte writes of one ID and length, 25 us apart, so
that each lost write is issued while the one before it waits in quarantine for its repair. It watches
every repair at the scoreboard's issue handshake and reads the words back after a fence.

```
[tb_top] 41 writes lost in 6 request frames, repairs issued with attempts 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1
PASS dropped_write_repairs
```

The old behaviour was planted in a copy of d46ac01, with each lost write entered in the reference at
address 0 and its address marked unknown. The card still repaired each write once, and the reference
predicted eight REPAIR_FAILED records that it never gave, as in the full run.

```
[judge_reference] missing record port 0 CLASS_REPAIR_FAILED secondary tag 98 gen 4 id 3 epoch 1 offset 0 t 25440 a 00000000 b 00000000 (third repair failed)
[judge_reference] port 0: CLASS_REPAIR_FAILED count 0, expected 8
```

An earlier form of the test lost its frames 4 us apart. Every lost write was then issued before the
first one timed out, and the planted copy failed only on the address of the TIMEOUT records, so the test
was changed to the spacing above.

## Repairs cut by a retrain

A shortened detection run at 20 clock losses per millisecond (`detection_short` with the clock-loss
rate raised, seed 1) gave two REPAIR_FAILED records on port 2 at 882134f that the reference did not
predict. The scoreboard counted every error retirement of a repair as an attempt, a RETRAIN included. A
repair that is issued in the last cycles before `link_down_pulse` is written LIVE at its issue
handshake, but it never reaches the SoC, and the retrain flush retires it. The reference learns of a
request only when the SoC receives it, so it could not count that attempt. Three such cuts of one write
gave REPAIR_FAILED and `error_stop` with nothing wrong on the SoC side.

`retrain_cut_repairs` makes the case directly. One write is dropped, and the testbench stops the SoC's
clock in the cycle in which each of the first three repairs is issued. On the scoreboard of this branch
the attempt number rose with each cut and the third cut stopped the script with reason 4.

```
[judge_reference] unexpected record port 0 CLASS_REPAIR_FAILED secondary tag 6 gen 0 id 2 epoch 3 offset 0 t 32236 a 000e0000 b 00000000
[tb_top] 657220692 ERROR port 0 stopped with error, reason 4
[tb_top] 657220692 ERROR repair 1 issued as attempt 2
[tb_top] 657220692 ERROR repair 2 issued as attempt 3
```

The scoreboard change (commit 68b5a75) issues a repair retired by RETRAIN again with the same attempt
number, and the reference now follows the same rule. On a merge of this branch with that commit the
same test passed with every repair issued as attempt 1.

The 20 losses per millisecond run was repeated with `+clock_loss_rate=20 +show_repairs` on the RTL of
this branch and on the merge. The traffic of the earlier run is not reproduced on the current RTL, and
neither run gave a REPAIR_FAILED record. Both runs issued the same 757 repairs at the same cycles and
tags, and only their attempt numbers differ. Before the change, the write at 0x000C0065 on port 1 went
to attempt 3 in 6,615 cycles.

```
[tb_top] 911353333 port 1 repair of 000c0065 issued as attempt 1 on tag 20, core cycle 67577
[tb_top] 954020000 port 1 repair of 000c0065 issued as attempt 2 on tag 207, core cycle 70777
[tb_top] 999553333 port 1 repair of 000c0065 issued as attempt 3 on tag 138, core cycle 74192
```

A timed-out attempt takes at least TIMEOUT + QUARANTINE (6,750 cycles in this test) before its
repair is issued again, so steps of 3,200 and 3,415 cycles can only come from retrain retirements. A
third cut of that write would have given the unpredicted REPAIR_FAILED. After the change the same
three issues carry attempt 1. Counting a retrain as an attempt is therefore the cause of the two
unpredicted records. This is shown by the mechanism and the directed test, not by the original records,
which the current RTL no longer produces.

## Results

| Run | Tree | Result | Figures |
|---|---|---|---|
| `dropped_write_repairs` | d46ac01 | passed | 41 writes lost, 41 repairs, each attempt 1 |
| `dropped_write_repairs`, old behaviour planted | d46ac01, copy | failed | 8 REPAIR_FAILED predicted, none given |
| `retrain_cut_repairs` | 710edfd | failed | repairs issued as attempts 1, 2, 3, REPAIR_FAILED, error_stop reason 4 |
| `retrain_cut_repairs` | merge 9717536 | passed | 3 cuts, 3 retrains, repairs issued as attempts 1, 1, 1, 1 |
| `dropped_write_repairs`, 4 us form | merge 9717536 | passed | 35 writes lost, 35 repairs, each attempt 1 |
| `gap_retired_retrain` | 710edfd | failed | 9 primary STALE_EPOCH on the gap-retired read, secondary expected |
| `gap_retired_retrain` | merge 9717536 | passed | 9 secondary STALE_EPOCH, 1 GAP_OVERRUN, 1 retrain |
| `detection_short`, 20 losses/ms | f6a87d9 RTL, bench 710edfd | passed | 65 retrains, 226 of 226 faults, 0 false flags in 23,513 clean completions, repair attempts 1: 678, 2: 78, 3: 1 |
| `detection_short`, 20 losses/ms | merge 9717536 | passed | same traffic and figures, repair attempts 1: 751, 2: 6 |
| `LENGTH=20 tests/run detection` | merge 9717536 | failed, fault floor only | 14 clock losses, 2,829 of 2,829 faults reported, 0 false flags in 106,031 clean completions, no difference from the reference, 770 s |

The shortened detection run fails only on the full run's floor of 10,000 injected faults, as any run
below full length does. The merge 9717536 is this branch at 710edfd with the scoreboard and engine
changes of 68b5a75 to b4a7692, and it was not kept. `JOBS=2 tests/run --ci` at 710edfd passed 62 of 64
runs, with `retrain_cut_repairs` and `gap_retired_retrain` failing as listed in tests/known_misses. A
second scratch merge (1495ee2) of cca6b0d with the same scoreboard change and the review tests of
086a7d8 passed the three directed tests with the figures above (41 writes lost and repaired once in
`dropped_write_repairs`), and 36 of 36 runs of the finding and ci tests that involve retrains, lost
frames, repairs or gaps, `scoreboard` among them. The
directed tests were run with `tests/run NAME`, and the 20 losses per millisecond runs with
`build/bench/top/sim +test=detection_short +cases=build/bench/cases +seed=1 +clock_loss_rate=20
+show_repairs`.

`gap_retired_retrain` belongs to the same change of the scoreboard. A 64-byte read in 4-byte pieces
loses its piece at offset 1, and the SoC's clock is stopped 2.5 us after the piece that retires the read
for the gap. The remaining pieces land after the retrain and must give secondary STALE_EPOCH records.

## Not run

The full-length `detection` run (`LENGTH=100`) was not repeated, so the 42 missing records are
explained by the trace above but not yet shown gone at full length. It stays in tests/known_misses
until that run passes.
