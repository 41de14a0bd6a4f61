# Completion frame miss of the 160-tag detection run

The full-length `detection` run at 76f7046 (`LENGTH=100 tests/run detection`, seed 1, 160 outstanding)
printed `MISS port 0 FAULT_CRC_COMPLETION_FRAME tag 215 gen 7`. The miss comes from a retrain of port 0
that the card made against the specification. The receiver's bad-frame window took four bad frames
spread over 656 us for a burst, because it compares 16-bit link word counts that wrap every 65,536 words
(655 us). The SoC model's shadow receiver and the score were right.

## Cause

The retrain trigger in the specification (section "Training and retraining", table "Retrain triggers")
is 4 dropped frames within 256 link words. `frame_receiver` counts link words in `word_count` (16 bits)
while the link is up, keeps the count of each of the last three bad frames in `bad_time`, and raises
`fault` when

```
if (bad_recorded[BURST_FRAMES-2] && word_count - bad_time[BURST_FRAMES-2] < 16'(BURST_WORDS))
```

holds at a bad frame. The difference is taken modulo 65,536. A bad frame whose third predecessor lies
k x 65,536 + d link words back, with d below 256, therefore looks like the fourth frame of a burst. For a
bad frame that has three predecessors since the last retrain, and whose third predecessor is more than
65,536 words back, this happens with a probability of about 256 / 65,536 (1 in 256). On a card in the lab
such a retrain retires every outstanding tag of the port as a RETRAIN error.

Port 0 had retrained on a clock loss at 3,599 us. The seven bad frames that followed are listed below.
The seventh was a length word hit in bit 1 (0x1A23 received as 0x1A21). Its third predecessor, the
fourth of the list, lay 65,633 link words earlier, and the wrapped difference was 43,056 - 42,959 = 97.

| Bad frame | Time (us) | `word_count` | Dropped for |
|---|---|---|---|
| 1 | 3,714.08 | 9,154 | length word |
| 2 | 3,846.75 | 22,421 | CRC |
| 3 | 4,035.91 | 41,337 | CRC |
| 4 | 4,052.12 | 42,959 | CRC |
| 5 | 4,392.35 | 11,445 | CRC |
| 6 | 4,532.79 | 25,489 | CRC |
| 7 | 4,708.46 | 43,056 | length word |

`fault` crossed into the core domain and the link went down 31 ns later, before the bad-frame count of
the seventh frame arrived, so the frame was not counted in CRC_ERRORS. The link was up when the frame was
dropped, and the specification counts it. The score counts frame faults against CRC_ERRORS and printed
the last frame fault of the port as the miss. The extra retrain itself went unreported, because the
score takes clock losses as found while they number no more than the retrains.

```
[probe] 4708455668 tb_top.card.core.port[0].link.framer fr fault silence 0 pattern_run 0 bad_frame 1 bad_recorded 111 wc 43056 bad_time 184508250153873
[probe] 4708486667 tb_top.card.core.port[0].link.control lc state UP retrain 1 clock_lost 0 rx_fault 1 rx_aligned 1 req 0 tx_rst 0 give_up 0 idle 0 bad 6 crc 35
[probe] 4708526667 tb_top.card.core.port[0].link.control lc bad 6 -> 7 link_up 0 state HOLD
```

`bad_time` is printed as one packed number and holds 25,489, 11,445 and 42,959. The lines came from a
throwaway copy of `frame_receiver` and `link_control` at 76f7046 with displays added, run with the same
bench, seed and length (`LENGTH=100 tests/run detection` with `+show_tag=215`). The run gave the same
result as the original one, and of its 70 retrains on the four ports this was the only one that was not
a clock loss.

```
[judge_reference] MISS port 0 FAULT_CRC_COMPLETION_FRAME tag 215 gen 7 detail 13 at 17509790650
[tb_top] detection 99.986 % (14065 of 14067, 0 hidden), 0 false flags in 511324 clean completions
soc 0: 23 links up, 22 retrains (0 foreseen from bad frames), 0 forced late, 0 voided faults
```

The earlier conclusion that the four-in-256 rule did not fire was wrong. It fired on the wrapped count.

## Replay

`bad_frames_far_apart` (finding) hits the CRC word of four idle frames on port 0 at link words 15,709,
35,715, 55,715 and 81,267 of the SoC model's count, so the fourth is 65,558 words after the first. It
requires four CRC errors and no retrain, and checks that the hits landed where the case needs them. It
fails on the card and is listed in tests/known_misses.

| RTL | Configuration | Result | CRC errors | Retrains |
|---|---|---|---|---|
| 6b35f72 | field upgrade | fail | 3 | 1 |
| 6b35f72 | release 1.0 | fail | 3 | 1 |
| 6b35f72 with the proposed fix | field upgrade | pass | 4 | 0 |

The rows came from `tests/run bad_frames_far_apart`, with `FIELD_UPGRADE=0` for the release 1.0 row and
`RTL_DIR` set to a throwaway copy of the RTL for the last one. The placement check was seen to fail once,
in a throwaway copy of the test whose fourth hit was aimed 400 words short of 65,536 (`the hits are not
where the case needs them`, at 65,142 words, with 4 CRC errors and no retrain on the fixed RTL).

## Proposed fix

The RTL is not changed here. The proposed fix keeps an age in link words for each of the last three bad
frames, held at `BURST_WORDS` once out of the window, in place of `word_count`, `bad_time` and
`bad_recorded`. An age is set to 1 when its frame is recorded, so it equals the unwrapped difference of
the present code and never wraps.

```
bad_age <= bad_age_next;
if (bad_frame) begin
  bad_frames <= bad_frames + 16'd1;
  bad_age    <= {bad_age_next[BURST_FRAMES-3:0], AGE_BITS'(1)};
  if (bad_age[BURST_FRAMES-2] < AGE_BITS'(BURST_WORDS)) fault <= 1'b1;
end
```

`bad_age_next` adds one to each age below `BURST_WORDS`, and reset or a link that is down sets every
age to `BURST_WORDS`. The checks below were run on a throwaway copy of the RTL of 6b35f72 with this
change. `retrain_timing` still retrained port 1 on its burst of four bad frames, with the last tag
retired 310 core cycles after the loss against a limit of 515. Yosys `synth_ecp5` of `frame_receiver`
alone gave 162 TRELLIS_FF, 191 LUT4 and 43 CCU2C, against 202, 184 and 48 for the present code.

| Check with the proposed fix | Result |
|---|---|
| `bad_frames_far_apart` | pass, 4 CRC errors, 0 retrains |
| `retrain_timing`, `length_word_bit`, `header_resync` | pass |
| 13 more top-level tests of the link and its retrains (below) | pass, 13 of 13 |
| `tests/unit/link/run` | lint, `narrow`, `wide_skew` and the planted loss pass |
| planted fault row 2 (`reset && !monitor_enable`) in the link unit bench | caught |
| `make lint` | clean |

The 13 tests were `smoke clock_loss_held request_crc_loss malformed_frames lane_never_aligns
detection_short histogram_retrain detection_overload retrain_cut_message retrain_cut_repairs
gap_retired_retrain malformed_mid_frame late_copy_after_retrain`, run with `JOBS=2` and `RTL_DIR` set to
the throwaway copy.

The full-length run was repeated at 76f7046 with the proposed fix in a throwaway copy of that RTL
(`LENGTH=100 tests/run detection` with `RTL_DIR` and `BENCH_DIR` set, seed 1, 160 outstanding). Port 0
stayed up at 4,708 us, so the run departs from the original one there, and the SoC models drew other
faults after that point. The FAULT_LATE miss did not come back only because its case did not arise again.
The score binds that fault by request on today's main.

| RTL of 76f7046 | Faults reported | Misses | Retrains, clock losses | False flags |
|---|---|---|---|---|
| as it is | 14,065 of 14,067 (99.986 %) | FAULT_LATE tag 216, FAULT_CRC_COMPLETION_FRAME tag 215 | 70, 69 | 0 in 511,324 |
| with the proposed fix | 14,245 of 14,245 (100.000 %) | none | 63, 63 | 0 in 511,496 |

```
[tb_top] FAULT_CRC_COMPLETION_FRAME         318       318         0         0   100.000
[tb_top] detection 100.000 % (14245 of 14245, 0 hidden), 0 false flags in 511496 clean completions
```

## Not checked

The fix was not synthesized in the whole design, placed or timed, and the whole `ci` and `finding`
sets were not run with it. The release 1.0 configuration was not run with it. The retrain of port 2 in
the release run of f8a3db4 (24 retrains against 23 clock losses) shows the same pattern but was not
traced. The
score still counts an unforeseen retrain as a found clock loss, so a retrain without a cause is seen
only when it swallows a frame fault.
