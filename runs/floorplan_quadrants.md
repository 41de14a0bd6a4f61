# Quadrant floorplan for the per-port units

The second timing pass placed every unit freely and found a port's scoreboard spread over most of
the device's width. This run boxes the flops and block RAMs of each port's link, bus engine,
scoreboard, log builder and statistics into the quadrant next to that port's bank (through
`--pre-place flow/floorplan.py`), and leaves the memory system, host interface, register file, log
merge and flash programmer free. The netlist is the synthesis of commit 2a18a84, whose RTL is that of
the second pass. Seed 1, static placer (549 s of annealing), router2 (554 s, 35 wires still overused
at iteration 34 before it converged).

| Clock | Target MHz | Second pass, seed 1, free | Quadrants, seed 1 |
|---|---|---|---|
| core | 75.00 | 61.07 | 66.89 |
| mem | 133.33 | 135.98 | 132.49 |
| rx_sclk, worst port | 100.00 | 109.24 | 111.20 |
| tx_sclk, worst side | 100.00 | 114.22 | 109.19 |
| bridge | 60.00 | 88.59 | 86.81 |

No hold violation was printed. Every box held 97 to 100 % of its scoreboard and link, and the
placer's final wire length was 344,125.

A second run with the port boxes cut to the outer 50 columns of each side (X 1 to 50 and 75 to 124),
to keep the middle for the shared units, reached 363,212 of wire length at the end of placement and
still had 31 wires overused after 57 router iterations, so it was stopped. The quadrants are kept.

```
core  15.0 ns  port[3].judge.check_e -> port[3].judge.events   8 LUT levels, routes inside X 80-96, Y 64-84
mem    7.55 ns controller.issued_marker (70,14) -> controller.chain (59,93)  6.86 ns of one route
```

The core clock is now limited inside one scoreboard, by the depth of the logic from the check stage
to the event register rather than by distance. The mem path runs from the controller at the top to
a flop beside the bank 8 pins at the bottom, with a LUT between, which keeps the placer from putting
a flop halfway.

## Next run must fix

- Cut the check-to-event logic depth in the scoreboard (register the event decision a stage earlier).
- Give the bank 8 SDRAM signals plain register stages from the controller to the pin with nothing
  between them.

![placement](floorplan_quadrants.png)
