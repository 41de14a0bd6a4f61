# Statistics unit: growth of the latency histogram

The field upgrade may grow the statistics unit by a tenth, to 1,975 TRELLIS_COMB and no more than
4 DP16KD out of context. The unit with the histogram does not fit. The best committed build, 009a683,
takes 2,980 TRELLIS_COMB and 4 DP16KD and reaches 116.33 MHz against the 100 MHz target. Every figure
below is from `flow/ooc` with `UNITS=statistics` on seeds 1 and 2 (seed 3 was run for 009a683 only),
as nextpnr reports it. The release unit of 34d7fe5 gave the same 1,796 in this flow, at 108.04 MHz.

The first build (81bfa24) held every row of the table as one 144-bit word, so a bin increment was a
read-modify-write of the whole row. The bin was selected out of the forwarded row, incremented and
put back into it, which cost about 900 cells (attempt 1 below) and put the forward compare, the lane
select, the saturating increment and the row select on one path:

```
81bfa24  statistics: 3990 LUT4, 4 DP16KD
           clock                   99.57 MHz, target   100.00  MISSED  (seeds 99.57 94.89)
009a683  statistics: 2980 LUT4, 4 DP16KD
           clock                  116.33 MHz, target   100.00  met  (seeds 115.05 116.33)
```

## Attempts

1. Bins in their own lanes. Each lane of the table is a DP16KD with its own write enable, a bin
   write covers its own lane, and bit 32 of a lane marks it as written since its row became valid.
   The bin has a 32-bit path of its own beside the latency row (lane select at capture, forward,
   saturating increment). This removed the row-wide lane select and most of the growth, but the
   clock still missed on the increment behind the forward compare.
2. Bin computation and the increment path. The overflow test became a mask of the distance above
   bit 9 + k and the quotient a 9-bit shift, the forward compares were registered a stage early, and
   the bin value and the value before it were kept as nets of their own. Without the last step
   Yosys folded the increment into the write data of all four lanes, and the same RTL synthesized to
   3,369. This is 009a683.
3. Row forwarding at capture. Two latency updates are never two slots apart, because the queue gives
   out a request only while no bin waits, so the 144-bit forward at the capture stage serves only a
   register read. It was replaced by a forward of the read's one word. The saving was 16 cells and
   the clock fell to 107.78 MHz, so it was not kept. Sharing the count adder with the bin increment
   was tried in synthesis alone and gave 16 fewer CCU2C but 57 more LUT4.

| Build | TRELLIS_COMB | DP16KD | Best MHz (seeds) |
|---|---|---|---|
| release 1.0, 34d7fe5 | 1,796 | 4 | 108.04 (1, 2) |
| first complete build, 81bfa24 | 3,990 | 4 | 99.57 (1, 2) |
| attempt 1 | 3,091 | 4 | 99.65 (1, 2) |
| attempt 2, 009a683 | 2,980 | 4 | 116.33 (1, 2), 117.03 (3) |
| attempt 3 | 2,964 | 4 | 107.78 (1, 2) |
| limit | 1,975 | 4 | 100 |

## Where the cells go

Each of three parts of 009a683 was removed in turn and the unit placed again. Each removal broke the
function and only shows the part's cost.

| Removed from 009a683 | TRELLIS_COMB | Saving |
|---|---|---|
| read of the 128 row valid bits | 2,687 | 293 |
| done queue of 64 (16 kept) | 2,656 | 324 |
| bin computation (offset, width, clamps) | 2,770 | 210 |

Each of the three costs more than the whole allowance of 179. The valid bits, the queue depth and the
bins' range are set by the specification, so the unit stays above its limit and the miss is listed
in the README's known issues. The register file, which has no limit of its own, grew from 3,161 to
3,413 TRELLIS_COMB and reaches 164.64 MHz (seeds 1 and 2) against 100 MHz.

Not run: the whole device, so the histogram's effect on the device's timing and the floorplan
quadrants is unknown. Attempt 3 was placed but never simulated.
