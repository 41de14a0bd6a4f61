# Mem clock: one-hot controller state

Seed 1 of e29a042 missed mem at 133.24 MHz. Its critical path ran from the SDRAM controller's 5-bit
`state` through nine LUT levels to `step_count`. Yosys keeps a state register that has an initial
value in its binary encoding, so every start-up test decoded all five bits, and the 15-bit power-up
count compares fed the same trees.

Commit 0eba58d makes the state one-hot, with POWER_UP as the initial and reset bit, and a19184e
registers the power-up count compares and the refresh timer's zero test a cycle ahead. In the
synthesized netlist the depth from `state` to `step_count` falls from 9 LUT levels to 5, and the
controller's deepest path from 9 to 6. Every controller output was compared cycle by cycle in the
memory unit benches (command pins, address, data, enables, pops, responses and calibration result,
including a memory reset with open banks and a failed calibration) against e29a042, and the traces
were identical. The comparison was seen to fail with tMRD planted one cycle longer, which the unit
benches' own checks did not catch. The top-level bench has no such trace.

```
seed 1 before  Max frequency for clock '$glbnet$mem_clock': 133.24 MHz (FAIL at 133.33 MHz)
seed 1 after   $glbnet$mem_clock  153.92  133.33 met
```

| mem MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| e29a042 | 143.06 | 133.24 | 137.29 | 138.48 |
| a19184e | 153.99 | 153.92 | 140.06 | 165.92 |
| 34d7fe5, release run | 163.56 | 152.51 | 159.54 | 158.93 |

Out of context (`flow/ooc`, memory_system a third above mem) the unit went from 197.08, 191.94 and
200.32 MHz on seeds 1 to 3 at 99ee0e9 to 217.86, 201.53 and 207.51 MHz at a19184e. On a19184e alone
seed 3 missed core at 72.78 MHz on the log merge, with no core RTL changed; the release commit, which
also registers the statistics requests, met core on every seed. The worst mem paths left are the
memory system's reset and pin-inhibit fanouts, not the controller. The full-length memory tests were
not run on a19184e alone; they passed in the release run.
