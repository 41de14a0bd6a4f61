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

## The bin path alone

To see what limits any arrangement, the histogram's own logic was placed without the rest of the
unit. The bin path of the `binned` block (filter, bin computation, lane select, the saturating
increment with its two forwards, and the bin word that a register read returns) is now the module
`histogram_bins`, which the statistics unit instantiates. The move keeps the unit's behaviour. Beside
the unit as it was at 79a357d, all eight tests of the histogram unit bench on seeds 1 to 3 gave the
same `read_data` and `read_data_valid` in every cycle, in a one-off build that was not kept.

`histogram_core` (tests/unit/histogram/histogram_core.sv) wraps `histogram_bins` with every bin read
as written since the last clear. The valid bits and their gating of the stored bin then drop out, and
what is left is the filter, the bin computation, the increment with forwarding and the read path.
Neither holds the done queue, the bin wait places, the row address or the forward compares of the rows,
which the latency rows share. The bins use the lanes of the latency table's four DP16KD, so neither
module holds a block RAM. A bin table of its own would need one DP16KD (512 x 36). Both modules are
rows of flow/ooc_units.tsv, so `make ooc` places them with the other units.

Figures from `UNITS="statistics histogram_bins histogram_core" OOC_SEEDS="1 2" OOC_UNITS_AT_ONCE=1
flow/ooc build/ooc` at 199379b, and for 79a357d the same command on the unit alone. The last two rows
are one-off variants of the wrapper, not kept.

```
statistics: 2994 LUT4, 4 DP16KD
  clock                  113.57 MHz, target   100.00  met  (seeds 113.57 111.53)
histogram_bins: 479 LUT4, 0 DP16KD
  clock                  149.32 MHz, target   100.00  met  (seeds 141.28 149.32)
histogram_core: 400 LUT4, 0 DP16KD
  clock                  152.53 MHz, target   100.00  met  (seeds 143.39 152.53)
```

| Build | TRELLIS_COMB | DP16KD | Best MHz (seeds 1, 2) |
|---|---|---|---|
| statistics, 79a357d (as at 009a683) | 2,980 | 4 | 116.33 |
| statistics with `histogram_bins`, 199379b | 2,994 | 4 | 113.57 |
| `histogram_bins` | 479 | 0 | 149.32 |
| `histogram_core`, without the clear | 400 | 0 | 152.53 |
| `histogram_core` with the bin computation and filter unconnected | 215 | 0 | 138.66 |
| `histogram_core` with the lane fixed, as for a bin table of its own | 359 | 0 | 148.74 |

The irreducible part costs 400 TRELLIS_COMB, more than twice the allowance of 179. The increment with
its forwards and the read path alone take 215, and the bin computation with the filter about 185 (the
difference, not placed alone). So no arrangement that adds the histogram to the release 1.0 unit meets
the limit unless it shares logic with that unit, and sharing the count adder was found to cost more
(attempt 3). A bin table of its own would save the lane select (41) and cost a DP16KD. The clear's
gating of the stored bin accounts for 79 of `histogram_bins`.

The split itself costs the unit 14 TRELLIS_COMB and 2.8 MHz out of context. The logic is the same, so
the difference comes from synthesis of the changed structure, which was not traced further. Without
`keep` on the module's outputs the unit took 3,206.

`make synth` of the whole device at 199379b gives 41,055 LUT4 and 5,842 CCU2C against 41,127 and 5,849
at 79a357d, with the same 41,449 TRELLIS_FF and 99 DP16KD. The device was not placed.

Not run: seed 3 of any unit, and the placement of the whole device with the split unit.
