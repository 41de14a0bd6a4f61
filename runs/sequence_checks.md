# Sequence checks between the pins and the card's taps

Once the reference judge takes its issue and completion events from the monitor inside the card, the
card's path between the pins and those taps is no longer judged through the reference. A card that holds
a request before the pins, or swaps two pieces in the receive path, would then be predicted exactly and
pass (design review, V2). The sequence checks in `tests/top/sequence_check.sv` close that gap. They are
registered in `tb_top` beside the reference in every top-level test that has the monitor, and a test
fails on any error they count.

## How the checks judge

Each port's requests at the SoC model (`request_received`, and `request_lost` for a frame that the model
drops as if its CRC had failed) must follow the monitor's issue events in order, with the same tag,
generation, epoch, operation, ID, length, address and, for a write, the payload regenerated from seed and
address. The frame that carries a request must start within the bounds of the specification, section
"Request delay": 1.2 us after the request was ready, or 0.4 us after the end of the frame of the request
before it if that is later. A request is ready at its issue event or 0.25 us after the end of the first
SoC frame whose credit field admits it, whichever is later. A request that never reaches the pins is
counted as cut when a link loss or core reset came no later than its bound plus one longest frame
(0.68 us), and is an error otherwise.

Completions are judged from what the SoC model sent. The model now reports every frame that it finishes
or cuts (`frame_sent`) before the messages in it, with its header, the verdict of its shadow deframer
and whether a fault hit it, and every received request frame with its length (`request_frame`). A
frame is accepted when the shadow delivers it and it lands in a window in which the card's link is up in
the frame's epoch. The windows come from the monitor's link-up and link-down events and from the start of
the core reset, not from the card's accept signal. Every piece of an accepted frame must reach the
scoreboard exactly once, in the order sent, with its payload, no earlier than the end of its frame and
within 0.6 us of it (specification, section "Timeout, late and sweep"). A piece of a discarded frame that
reaches the scoreboard is an error. A frame that ends within 0.6 us of a window's edge may go either way.

## Results

Every run below used `JOBS=3`. The logs are in `build/bench/logs` and `build/bench-release1/logs`.

| Run | Commit | Result |
|---|---|---|
| `tests/run --ci`, field upgrade | first version, not committed | 103 passed, 1 failed (`detection_short`, below), 29 min 48 s |
| `FIELD_UPGRADE=0 tests/run --ci` | 0a8faab, comments aside | 96 passed, 0 failed, 24 min 39 s, 0 sequence errors in 71 top-level tests |
| `tests/run --ci detection_retrains`, field upgrade | 8db186c | 105 passed, 0 failed, 30 min 28 s, 0 sequence errors in 80 top-level tests |
| `FIELD_UPGRADE=0 tests/run detection_retrains reset_core malformed_mid_frame` | ab2b597 | 3 passed, 0 failed, 0 sequence errors |

The first field upgrade run failed `detection_short` with one sequence error, a fault of the checker.

```
[sequence] 1072305193 port 3 ERROR completion tag 124 sent outside a reported frame
```

A header bit fault had hit the kind field of a completion frame, and the checker read the corrupted
kind and dropped the frame's record. It now reads no field of a frame that the shadow did not deliver,
and `detection_short`, `header_resync` and `request_crc_loss` passed after the change.

The measured delays stay inside the bounds. Over the last three runs the frame of a ready request
started at most 0.389 us after it was ready (`model_request_frame_lost`), a request on a busy line at
most 0.170 us after the frame before it (`detection_short` and others), and pieces were taken 0.178 to
0.503 us after their frame ended (`detection_retrains`, `split_gap_loaded`, `write_repair`). No piece of
a frame at a window's edge was taken in any test, and no frame was discarded for a false start or for
another epoch, so those two rules were never exercised.

The discards counted in the three tests of the review's V4 are listed below, as frames and messages.
`reset_core` and `malformed_mid_frame` gave the same counts in both configurations. The counts of
`detection_retrains` are those of the field upgrade, and the release 1.0 configuration's run of it
discarded 13 to 16 frames a port under the same rules.

| Test | Port | Requests lost on the line | Requests cut | Corrupted by the SoC | Cut by the SoC's link loss | Core reset | Retrain hold | After a malformed message |
|---|---|---|---|---|---|---|---|---|
| `reset_core` | 0 | 0 | 17 | | | 5 / 14 | | |
| `reset_core` | 1 | 0 | 17 | | 1 / 2 | 5 / 14 | | |
| `reset_core` | 2 | 0 | 16 | | | 7 / 21 | | |
| `reset_core` | 3 | 0 | 14 | | 1 / 3 | 4 / 24 | | |
| `detection_retrains` | 0 | 0 | 78 | 6 / 15 | 2 / 16 | | 2 / 14 | |
| `detection_retrains` | 1 | 18 | 223 | 4 / 18 | 11 / 44 | | 11 / 23 | |
| `detection_retrains` | 2 | 9 | 144 | 1 / 8 | 6 / 20 | | 4 / 11 | |
| `detection_retrains` | 3 | 16 | 195 | 5 / 26 | 7 / 29 | | 4 / 12 | |
| `malformed_mid_frame` | 0 | 0 | 0 | | | | | 6 / 12 |

In `reset_core` the SoC model takes its link down as soon as it sees the training pattern and keeps its
other completions for the next epoch, so only the frames that land between the start of the core reset
and that moment are discarded (4 to 7 frames a port). The review's V4 expected up to 160 completions a
port, which this model does not send. `malformed_mid_frame` discards two messages in each of its six
frames, the request header and the copy behind it.

## Checks seen to fail

Each check was run once on a broken card, in a throwaway copy of the tree that was not committed.

The first copy holds port 1's request words for 225 core cycles (3 us) from its 100th issue, between
the bus engine and the link (`request_valid` and `request_ready` gated in `sequencer_core`). `smoke`
failed on the request check, and the pins-fed reference of this tree also found four differences on
port 1.

```
[sequence] 458798751 port 1 ERROR request 99 reached the pins in a frame starting 3.149 us after it could be sent (at 455.580 us), tag 98 gen 0 epoch 1 read id 12 length 0 address 0002001c issued at 455.580 us
[sequence] request delay from its ready time up to 0.229 us (bound 1.200 us), after the frame before it up to 2.050 us (bound 0.400 us)
```

The second copy swaps the first two one-word pieces of the first frame that follows a frame dropped for
its CRC, behind the frame parser in `lvds_port`. `single_id_burst` (one ID, 4-byte reads) was given two
completion frame faults on port 0 in the same copy. It failed on the completion check at both swaps.

```
[sequence] 276886667 port 0 ERROR completion tag 130 gen 0 epoch 1 offset 0 length 0 last was passed at the scoreboard by tag 131 gen 0 epoch 1 offset 0 length 0 last
[sequence] 276913333 port 0 ERROR completion tag 130 gen 0 epoch 1 offset 0 length 0 last reached the scoreboard but was not sent, or was taken twice
```

| Card | Test | Sequence errors | Reference of this tree |
|---|---|---|---|
| unchanged | `smoke` | 0 | passes |
| one request held 3 us on port 1 | `smoke` | 1 | 4 differences on port 1 |
| unchanged, two completion frame faults | `single_id_burst` | 0 | passes |
| two pieces swapped after a CRC drop | `single_id_burst`, two completion frame faults | 4 | ORDER and TRACE records unexpected |

## Not checked

The request bounds are worst cases, two to three times the delays measured, so a hold shorter than
the difference (about 0.8 us on an idle line, 0.2 us on a busy one) passes. A request that the SoC
model ignores because its own link is already down is counted as cut. A frame at a window's edge is
accepted either way, and the windows rest on the card's own link events, so a card that takes its link
down without cause drops frames by rule here and is judged by the retrain checks instead. The number of
MALFORMED pulses is left to the reference. The package is compiled into the netlist smoke bench but not
created there, because that bench has no monitor, and `make netlist-smoke` was not run.

The checks cost no time that could be measured on the shared machine. Three tests run side by side on
the bench before the checks (`build/base`) and on the one of 8db186c took 106.9, 85.3 and 70.4 s and
103.7, 74.4 and 61.7 s (`detection_short`, `memory_worst_short`, `smoke`), so the load of the other
jobs on the machine outweighed them. The whole `--ci` set was not timed without the checks.
