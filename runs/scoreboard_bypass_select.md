# Scoreboard forwarding select in the merged device

`make seeds` of the merged design with the latency histograms (b888d73) met every clock on seed 4
only. Seeds 1, 2 and 3 missed the core clock at 72.18, 72.50 and 71.15 MHz. The seed 3 path lies
inside port 0's scoreboard, from the register that chooses the decide stage's entry source to the
quarantine base of the write stage:

```
seed 3  14.06 ns  port[0].judge.source_c -> entry mux (3.87 ns route) -> next entry logic
                  -> held_from_now (3.31 ns route) -> port[0].judge.held_base_d      12.46 ns routing
```

## Cause and fix

Decide took its entry from one of four sources (RAM, D, E, F) through a 4:1 mux on each of the 144
entry bits. Synthesis recoded `source_c` one-hot, and one of its bits drove 336 loads in the unit's
netlist. The quarantine base also waited for the entry state, because its select was the flush's
`held_from_now` decision.

The fix is in 637d9cb and adds no pipeline stage and no timing exception.

- The RAM-output stage applies the two older forwarded writes (E and F) and registers the result as
  `stored_c`. The offset and generation compares are selected there too, and `stage_f_entry` is gone.
- Decide chooses between `stored_c` and the write stage's entry. The select (`bypass_c`) is kept in
  four copies, one for the 32 bits that decide and one each for sequence and address, seed and
  deadline. Each copy has 134 loads.
- `held_base_d` is selected by `stage_c.kind == KIND_FLUSH && !late`. The base is only pushed with a
  retirement, and a flush retires only a LIVE entry, so the pushed value is the same as before.

The specification, section "Operations and the pipeline", describes the new split of the forwarding.

A second change compared the piece shape against the RAM length and the forwarded length apart, to
shorten the tag-RAM-to-shape-check path. Out of context it gave 3,887 TRELLIS_COMB and 108.80,
102.28 and 105.29 MHz on seeds 1 to 3, so it was dropped.

## Results

Out of context, `UNITS=scoreboard flow/ooc`, seeds 1 to 3, target 100 MHz. The base is f2dcac9, whose
scoreboard is the one of b888d73.

| Figure | f2dcac9 | 637d9cb |
|---|---|---|
| TRELLIS_COMB | 3,807 | 3,789 |
| TRELLIS_FF (synthesis) | 3,179 | 3,030 |
| DP16KD | 7 | 7 |
| clock, seeds 1, 2, 3 (MHz) | 114.22, 118.37, 114.26 | 116.35, 118.54, 118.51 |
| worst path, seeds 1, 2, 3 (ns) | 8.76, 8.45, 8.75 | 8.60, 8.44, 8.44 |

The worst path out of context is the same before and after on every seed, from the tag RAM output
to `shape_bad_c`. The forwarding path does not show there, because out of context the unit is
placed compactly. The growth limit of the field upgrade (4,186 TRELLIS_COMB and 7 DP16KD) is met.

The whole device was placed and routed at 637d9cb with `make pnr SEED=3` and `make pnr SEED=1` side
by side (about 20 minutes each) and judged with `flow/timing_report.py --summary`. The before
columns are the reports of the `make seeds` run of b888d73 and were not run again. Note that
637d9cb also contains the SDRAM controller change of the calibration failure fix (bce13d3), which
b888d73 did not.

| Clock | Target MHz | Seed 1, b888d73 | Seed 1, 637d9cb | Seed 3, b888d73 | Seed 3, 637d9cb |
|---|---|---|---|---|---|
| core | 75.00 | 72.18 | 74.77 | 71.15 | 77.37 |
| mem | 133.33 | 136.71 | 128.42 | 135.91 | 152.88 |
| rx_sclk, worst port | 100.00 | 133.89 | 123.47 | 119.63 | 132.26 |
| tx_sclk, worst side | 100.00 | 111.89 | 119.66 | 117.32 | 108.58 |
| bridge | 60.00 | 104.32 | 106.06 | 108.34 | 99.64 |

At 637d9cb the device uses 63,333 TRELLIS_COMB, 41,389 TRELLIS_FF and 99 DP16KD (63,728, 41,978 and
99 at b888d73). Neither seed had a hold violation. Seed 3 meets every timed clock. Seed 1 misses the
core clock by 0.23 MHz and the mem clock by 4.9 MHz, and neither path is in the scoreboard:

```
seed 1  core 13.37 ns  port[2].stats.binned.update_hit -> lanes[1].lane_ram DIA     10.95 ns routing
seed 1  mem   7.79 ns  memory.pin_inhibit_copy -> sdram_cs_n IOL                   7.29 ns routing
seed 3  core 12.92 ns  port[2].stats.binned.capture_row -> stored_bin              11.31 ns routing
```

Before the change seed 1 was limited by the register file (`registers.address` to
`registers.script_base`, 13.85 ns). Every scoreboard path is now shorter than the histogram paths
above, which nextpnr reports as the worst core paths.

## Checks

`make lint` is clean. `tests/run scoreboard` passed 25 of 25 and the judge development bench passed.
`tests/run --ci` passed 103 of 103 runs at 637d9cb. It ran with one job (57 minutes), because the two
placements held the other cores when it started.
In a separate one-off build, not kept in the repository, the scoreboard of f2dcac9 ran beside the
new one on the same inputs, and all 29 outputs were compared in every cycle after reset. The
scoreboard bench in random mode on seeds 1 to 5 (about 560,000 cycles), its 24 cases and the judge
development bench (342,856 cycles) gave no difference. With the E forward removed, that comparison
stopped at the first retirement that differed.

Two weaknesses were found by planting faults:

- Giving the F forward priority over E passed both benches and the comparison. None of their inputs
  writes one tag in two slots in a row and then reads it again two slots later without the D bypass.
  The priority is the same as before the change, but no test covers it.
- Selecting the quarantine base by `!late` alone, which moves the release time of GAP_OVERRUN and
  BAD_STATUS retirements, also passed both benches. The new select therefore rests on the reasoning
  above and on the comparison.

Not run: seeds 2 and 4 of the device at 637d9cb, the clock crossings, the interface budgets,
coverage, the netlist smoke test, the four-state run and the release 1.0 configuration.
