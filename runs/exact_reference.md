# Exact reference and bound detection score

The reference model of the top-level testbench used to take every issue and completion from the SoC
model at the pins, with fixed latencies of 0.7 us and 0.3 us. It therefore accepted either of two
classes around a tag's reuse, a deadline and a quarantine end, compared time stamps within 150 cycles,
and let a fault claim any later record of its tag and generation. The reference now takes its events
from the card monitor (issue handshake, completion header as the scoreboard takes it, `link_down_pulse`,
repair handshake and epoch) and steps the scoreboard's select stage cycle by cycle, so class, tag,
generation and time stamp of every record are compared with no tolerance. The latency statistics are
still compared with the pins times. The model fed from the pins stays for the netlist and for
`smoke_pins_reference` (specification, section "Reference model").

The detection score now binds each fault to its request. The SoC model reports with each fault the time
at which it received the request, and the fault may only claim a record of the newest issue of that tag
and generation before that time.

## Three misses

| Miss | Run | Verdict | Fix and replay |
|---|---|---|---|
| port 2 FAULT_DROP tag 36 gen 8 | release run of f8a3db4, `LENGTH=100 tests/run detection`, reproduced at 79a357d with `+show_tag=36` | score | binding by request; `score_bound_to_request` (finding) |
| port 0 FAULT_LATE tag 216 gen 3 | runs/upgrade_160.md (76f7046), reproduced with the same bench and seed | score | binding by request; the same replay |
| port 0 FAULT_CRC_COMPLETION_FRAME tag 215 gen 7 | the same run | not settled (see below) | none |

At f8a3db4 a FAULT_LATE on tag 36 generation 8 of port 2 (epoch 0, injected at core cycle 957,635) had
its request retired by a clock loss (RETRAIN at 960,424). The score first looked for a TIMEOUT of that
tag and generation that was not too early, and found the TIMEOUT of the next use of the same tag and
generation (epoch 1, deadline 1,003,584), which was the record of a FAULT_DROP injected at 999,929. The
drop was then printed as the miss. At 76f7046 the same claim order did the same with tag 216
generation 3 of port 0: a FAULT_DROP at 351,912 whose request met a RETRAIN at 352,610 took the TIMEOUT
at 691,485 of the FAULT_LATE at 687,861.

```
[judge_reference] fault port 2 FAULT_LATE tag 36 gen 8 detail 3372 at 12778806833 cycle 957635, record 4647 found
[judge_reference] fault port 2 FAULT_DROP tag 36 gen 8 detail 0 at 13342728524 cycle 999929, record -1
[tb_top] card port 2 CLASS_RETRAIN           tag 36 gen 8 id 5 epoch 0 offset 0 t 960424 a 00020275 b 00000000
[tb_top] card port 2 CLASS_TIMEOUT           tag 36 gen 8 id 6 epoch 1 offset 0 t 1003584 a 00030060 b 00000ea6
```

`score_bound_to_request` injects a late completion on tag 36, stops the SoC clock before its deadline,
and drops the completion of the same tag sixteen uses later, when it has the same generation again. It
passes with the bound score (late fault hidden by the retrain, drop found). In a throwaway copy with the
old claim rule it fails with `MISS port 0 FAULT_DROP tag 36 gen 0`.

The completion frame miss was followed at 76f7046 with a trace of the receive path's bad-frame count.
Port 0 had 164 frame faults (84 completion frame, 80 header bit) and CRC_ERRORS of 163, and 22 retrains
against 21 injected clock losses. A FAULT_HEADER_BIT (length word, bit 1) injected at core cycle about
352,350 reached the bad-frame count at 352,365, when `link_up` was already low, so it was not counted.
The specification counts CRC errors only while the link is up, so the card followed its rule. The
score counts frame faults against CRC_ERRORS, and the last frame fault of the port was printed as the
miss. The retrain that met this frame was not one of the SoC model's clock losses, and the model's
shadow of the card's receiver did not foresee it (`0 foreseen from bad frames`). The count was read by
a display added to a throwaway copy of the bench. It rose once, in the cycle in which the link was
already down, so the rule of four bad frames in 256 link words did not fire. What made the card retrain
within a few cycles of that frame, and whether the card or the shadow is wrong, was not traced. Port 2 of the f8a3db4 release run
shows the same pattern (24 retrains against 23 clock losses, one bad length word seen by the SoC model)
without a frame fault miss.

`length_word_bit` (finding) hits bit 1 of the length word in 16 frames of port 0 and requires 16 to 32
CRC errors and no retrain. It gave 16 CRC errors and no retrain, so the retrain of the run at 76f7046 is
not reproduced by that bit alone, and the case stays open.

```
[trace] 4708526667 port 0 bad frames 6 -> 7 link_up 0 now 352365
[judge_reference] fault port 0 FAULT_HEADER_BIT tag 70 gen 0 detail 1 at 4708380655 cycle 352350, record -1 found
soc 0: 23 links up, 22 retrains (0 foreseen from bad frames), 0 forced late, 0 voided faults
```

## Bad input

The exact reference was given a card that writes the entry FREE when a tag retired by timeout leaves
quarantine, in a throwaway copy of rtl/judge/scoreboard.sv. A late copy that lands between the release
and the next issue of its tag then gives DUPLICATE, where the specification gives LATE, and under
overload the tag is issued again within a few cycles of its release.

| Run of `read_write_overload` | LATE | DUPLICATE | Result |
|---|---|---|---|
| card as committed, exact reference | 1,413 | 36 | passed |
| throwaway card, exact reference | 1,380 | 69 | failed, 48 differences |
| throwaway card, reference fed from the pins | 1,380 | 69 | passed |

The 33 copies that moved from LATE to DUPLICATE all fell in the pins band of 1.6 us around the next
issue of their tag, which the reference fed from the pins accepts. The exact reference reported them as
unexpected DUPLICATE and missing LATE records:

```
[judge_reference] unexpected record port 0 CLASS_DUPLICATE           tag 93 gen 2 id 3 epoch 1 offset 1 t 34536 a 9820845d b 00030af0
[judge_reference] missing record port 0 CLASS_LATE secondary tag 130 gen 5 id 3 epoch 1 offset 0 t 50092 a 00030b70 b 00001087 (late after retirement)
[tb_top] 1394112023 ERROR port 0: 48 differences from the reference model
```

`late_past_timeout` passed on the same throwaway card, because its late copies land long before their
tags leave quarantine.

## Before and after

The "before" column is the release run of f8a3db4 (runs/release_2.0.md), whose bench and seed gave the
same detection figures again at 79a357d. The "after" column is this branch, `LENGTH=100
BENCH_DIR=build/dev JOBS=1 tests/run detection` and the commands below.

| Figure | Reference fed from the pins | Exact reference |
|---|---|---|
| time stamp tolerance | 150 cycles (RETRAIN 406) | 0 |
| alternative classes | four bands | none |
| `detection`, 160 outstanding, default seed | 13,991 of 13,992 (99.993 %), 2 hidden, 1 miss | 13,991 of 13,991 (100.000 %), 3 hidden, no miss |
| false flags in `detection` | 0 in 510,543 clean completions | 0 in 510,471 clean completions |
| throwaway card with DUPLICATE for LATE near reuse | passes `read_write_overload` | fails it, 48 differences |
| `score_bound_to_request` | fails with the old claim rule | passes |

`detection` took 23 minutes of wall time with the bench build, beside two other simulations, against
16 minutes for the pins-fed run at 76f7046. `detection_retrains` gave 441 of 441 with 0 false flags in
24,183 clean completions. The `ci` and `finding` sets passed in the release 1.0 configuration
(`FIELD_UPGRADE=0 JOBS=2 tests/run --ci`, 98 passed, 0 failed, at 9780a83, with `length_word_bit` run
apart). In the field upgrade the first pass at 34c4130, stopped after 40 tests, failed `reset_core`,
`script_error_stops` and `nested_loop_stop`, and the next whole pass failed `ring_wrap_poll` (105
passed, 1 failed). All four failures were in the model's bookkeeping (events between a core reset's
write and its end, and the lag of the model before a trace restart or a compare without a drain), and
the four passed after the fixes of 86af399 and 9780a83.

At 0a7affa the field upgrade's `ci` and `finding` sets passed whole (`JOBS=2 tests/run --ci`, 107
passed, 0 failed, with `smoke_pins_reference`, `score_bound_to_request` and `length_word_bit`).

`make netlist-smoke` (`JOBS=1`, synthesis of this branch's unchanged RTL) built the bench without the
monitor in 904 s and passed `smoke` in 138 s, judged by the reference fed from the pins
(`reference fed from the pins, with bands`).

## Not done or not checked

* The cause of the unforeseen retrain behind the completion frame miss was open here. It was traced
  later to the receiver's bad-frame window (run record "Completion frame miss of the 160-tag detection
  run"), which corrects the reading above: the four-in-256 rule did fire, on a wrapped word count.
* detail_b of a MALFORMED record from step 6 is 0 in the card and the request address in the
  specification's record class table. The exact reference leaves it uncompared.
* Records of malformed frames are not predicted in either mode. The tests that make them count them.
* The path between the pins and the monitor's events is judged only through the latency statistics
  until the sequence checks of the testbench land.
* The other full-length tests (`full_rate_reads`, the false-flag shards, `memory_worst`, the long round
  trips, `credit_pool_rate`, `memory_budget`) were not run with the exact reference, nor was `detection`
  in the release 1.0 configuration.
