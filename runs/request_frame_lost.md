# Lost request frame replay after the I/O cell change

The top-level test `model_request_frame_lost` passed at 99ee0e9 and failed at 533bf63, the first
commit that takes the SDRAM read data and the bridge pins in the I/O cells. The card was not at fault.
The test's script relied on a frame boundary that the change moved by a fraction of an idle frame.

## Cause

The script issues a 64-byte write and then two reads, and the test drops the request frame of tags 1
and 2. The write is meant to go alone, so that both reads wait behind its 400 ns frame and share the next
one. The transmitter packs the messages that are waiting when it starts a frame, and with no delay in the
script the first read reached it within a transmit clock cycle of the boundary that took the write. The
tags were the same on every commit (0 for the write, 1 and 2 for the reads), but the issue time moved
against the 40 ns cadence of the idle frames.

At 533bf63 the first read was staged 30 ns before the boundary and went out with the write, so the write
was lost with it and the second read was dropped in a frame of its own. With no write finished, the pool
hold began at its 20 us limit, and the repair of the write (tag 3) was held in the pool past its timeout.

```
261078751 TRACE soc 0 frame credit 2 count 2: tag0/W/id2/len15/a60000 tag1/R/id1/len0/aa00
261158751 TRACE soc 0 frame credit 3 count 1: tag2/R/id2/len0/aa01
soc 0: tag 3 cannot finish 3000 ns before the timeout and is held late, too much load for timeout_ns
[tb_top] 2 request frame dropped, 3 credits healed (3 by idle frames), pool peak 8
```

At 5c224a2 and at 99ee0e9 the first read was staged 20 ns before the boundary, one cycle too late to
join the write's frame, so both commits passed by that cycle. The trace lines came from a scratch copy of
the testbench that printed each issue, each staged request header and each frame taken by the
transmitter, and they were not committed.

## Fix

The script now waits 11 core cycles after the write. Both reads then reach the transmitter about 200 ns
into the write's frame and leave together at its end. A wait of 1 or 20 cycles also kept them in one
frame (the first read's header was staged 70 ns after the write's boundary, the second one's 50 ns
before the next boundary), and a wait of 22 cycles split them. The checks of the test are unchanged.

| RTL | Script | Write's frame | Reads' frames | Result |
|---|---|---|---|---|
| 99ee0e9 | no wait | tag 0 | tags 1 and 2 | pass |
| 533bf63 | no wait | tags 0 and 1 | tag 2 | fail, 4 of 5 checks |
| 5c224a2 | no wait | tag 0 | tags 1 and 2 | pass |
| 69a025a | no wait | not traced | not traced | pass |
| 99ee0e9 | 11 cycles | tag 0 | tags 1 and 2 | pass |
| 533bf63 | 11 cycles | tag 0 | tags 1 and 2 | pass |
| 5c224a2 | 11 cycles | tag 0 | tags 1 and 2 | pass |
| 69a025a | 11 cycles | not traced | not traced | pass |

Every run was at seed 1. The rows of 533bf63 come from the traced copy of the testbench. The others are
`tests/run model_request_frame_lost` on a checkout of the commit, except the fixed row of 99ee0e9, which
ran the testbench of 6161ac8 with `RTL_DIR` set to the RTL of 99ee0e9, and the fixed row of 69a025a, whose
checkout took the script of 6161ac8.

## Checks on bad inputs

Each check of the test was seen to fail in a scratch copy with the fixed script on the RTL of 5c224a2.

| Planted fault | Checks that failed |
|---|---|
| tags 0 and 2 dropped instead of 1 and 2 | record counts, one shared frame, healing by idle frames, full pool |
| tag 3 dropped as well | all five, the clean finish of 129 requests included |
| no fabric hold | full pool |

Seeds other than 1 were run only on the old script at 5c224a2 (seeds 2 and 3, both pass). The test still
assumes that the free list gives tags 0, 1 and 2 in issue order, as the specification states for the
first use of each tag after the clearing walk.
