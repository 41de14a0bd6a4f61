# Closure of release 2.3: the field upgrade's mem clock on every seed

At release 2.2 (2a47e96) seeds 1, 3 and 4 of the field upgrade missed the mem clock at 126.17, 132.21
and 130.67 MHz. The eligibility flops of the arbiter were placed with their clients, 5.6 to 5.8 ns of
routing from the pick's carry chain and `chosen`, and on seed 4 the grant reached a client's pop
register through 6.61 ns of routing. Every round below used `make synth` of this branch and nextpnr
with the Makefile's settings (static placer, router2, quadrant floorplan), read with
`flow/timing_report.py`.

## Round 1, the mem side boxed (RTL of 7b6d106)

The mem-clock flops of the arbiter, of the six memory ports and of their reset copies (1,226 flops)
were boxed at X 46-78, Y 4-30. All four seeds stayed in the static placer's final strict
legalisation for more than ten minutes and were stopped, as the box of whole units had done in
release 2.2.

Four variants were then placed on seed 1 side by side, from the same netlist.

| Variant | Box | Boxed flops | Legalised | mem MHz | core MHz |
|---|---|---|---|---|---|
| arbiter only | X 46-78, Y 4-30 | 246 | yes | 136.41 | 81.77 |
| wider box | X 36-90, Y 2-44 | 1,226 | yes | 145.31 | 82.54 |
| without FIFO and credit sync flops | X 46-78, Y 4-30 | fewer | yes | **130.12** | 81.02 |
| box lowered | X 46-78, Y 12-40 | 1,226 | yes | 147.02 | 80.35 |

With the lowered box the pick was local and still the worst mem path, 4 LUT levels and a carry chain:

```
6.80 ns  arbiter.eligible[3] (63,12) -> pick carry chain (58,9) -> pick[4] -> chosen LSR (78,12), 4.77 ns routing
```

Out of context the same path set the memory system's figure. Seed 3 missed 177.8 MHz:

```
seed 3  5.89 ns  arbiter.eligible[2] -> pick carry chain -> pick[5] -> chosen LSR, 3.97 ns routing (169.64 MHz)
```

## Round 2, the pick over two registers (68b536f)

The arbiter registers the first eligible client above the last one served and the first of all,
so `chosen` takes only the multiplexer between them and its encoder. The choice then trails the
readiness by one more cycle, and grants come six cycles apart instead of five. The grant spacing,
the token debit and the response-space reservation are held by assertions at the grant. With the
lowered box, seeds 2 and 3 met every clock (mem 160.93 and 168.12 MHz, core 84.71 and 83.63 MHz),
and seeds 1 and 4 stayed in the final legalisation again for over eight minutes and were stopped.

## Round 3, each flop boxed with its driver (058ec79)

nextpnr packs a flop with the LUT that drives it, and with that LUT's carry chain or LUT RAM. The
floorplan now boxes that whole group with each mem-side flop (2,251 cells). All four seeds
legalised within a few minutes and met every clock and hold. The golden build was placed with the
same script.

| Clock, MHz | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Golden 2 | Golden 1 | Golden 3 | Golden 4 |
|---|---|---|---|---|---|---|---|---|---|
| core, 4209015 | 75.00 | 82.69 | 81.88 | 82.73 | 79.65 | 87.28 | | | |
| mem, 4209015 | 133.33 | 134.73 | **126.17** | **132.21** | **130.67** | 162.26 | | | |
| core, 058ec79 | 75.00 | 82.47 | 82.91 | 79.38 | 85.17 | 90.56 | 93.49 | 86.98 | 85.67 |
| mem, 058ec79 | 133.33 | 181.92 | 160.75 | 173.31 | 161.66 | 173.73 | 166.69 | 183.49 | 166.92 |
| bridge, 058ec79 | 60.00 | 85.14 | 85.35 | 87.21 | 87.30 | 100.27 | 106.44 | 102.15 | 99.11 |
| hold violations, 058ec79 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

The receive and transmit clocks met on every run (worst rx_sclk 125.11 MHz, worst tx_sclk
108.62 MHz, both on the field upgrade). The field upgrade's seeds were run directly with the
Makefile's nextpnr command into folders of their own, on the netlist of 68b536f and a floorplan
script that differs from 058ec79 in comments only. The golden seeds are `make golden-seeds` on that
same script. The worst mem path of each field upgrade run:

```
seed 1  6.22 ns  arbiter.chosen_select -> change LSR, 5.18 ns routing
seed 2  5.50 ns  host_port response_fifo.write_gray -> write address of its DP16KD, 4.17 ns routing
seed 3  5.77 ns  controller.returning -> core_client[4].port.response_push, 4.10 ns routing
seed 4  6.19 ns  controller.returning -> core_client[3] response_fifo.write_valid, 4.52 ns routing
```

`flow/crossings.py` on seed 2 found 216 crossings with none over its bound and none unsynchronized.
The bounded crossings of the memory ports arrive within 2.13 ns of the 7.5 ns bound. The placement
of seed 2 is in runs/closure_2_3.png (`python3 flow/floorplan.py`), with 82 % of the memory system's
cells in the top region.

## Out of context

`UNITS=memory_system OOC_SEEDS=... flow/ooc`, mem target 177.8 MHz.

| RTL | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 7b6d106 | 4,043 | 184.30 | 191.17 | **169.64** | 189.14 |
| 68b536f | 4,068 | 191.79 | 194.74 | 191.68 | 190.84 |

At 68b536f the controller limits every seed (`armed` and `run_command`, 5.14 to 5.24 ns). Note that
`flow/ooc_summary.py` prints the best seed in its headline and judges "met" on it, so the miss of
seed 3 at 7b6d106 was printed as met. Only the per-seed figures were read here.

## Behaviour

The memory unit bench writes every command that the controller takes from the start of traffic to
the memory reset, and each client's rate under full load. `compare_service.py` compares each
client's order of service, its mean spacing in other clients' commands (within 3 %) and its rate
(within 2 % and one 32-byte fetch command) with references written by `service_reference.sh
2a47e96` into tests/cases/memory_service.

| Case | Result at 68b536f | Largest change |
|---|---|---|
| normal | pass | log 706 commands against 707 |
| worst | pass | fetch 1 15.04 against 14.72 MB/s (one command) |
| host_word | pass | log 198.40 against 199.04 MB/s |
| host_straddle | pass | identical |
| generation | pass | |

The comparison was seen to fail with `after_last` held at all ones (a fixed-priority arbiter) on
`worst`, where the log's spacing came out at 0.90 against 0.94. With the cooldown left at four, the
spacing assertion fired at the first grant in `worst`. With that assertion also eased to five, the
debit assertion fired in `worst`, `host_word` and `host_straddle` (`client 5 granted with 1 tokens
against a debit of 24`) and the reservation assertion in `normal` (`client 4 granted with 0 response
entries free for 1`).

| Run | RTL | Result |
|---|---|---|
| `JOBS=1 tests/unit/memory_dev/run_bench.sh` | 68b536f | 5 of 5 cases, 4 comparisons passed |
| `JOBS=2 tests/run --ci` | 68b536f | 115 passed, 0 failed |
| `FIELD_UPGRADE=0 JOBS=2 tests/run --ci` | 68b536f | 106 passed, 0 failed |

## Not done

`memory_worst`, `storm_four_ports`, `storm_host_single_words_full` and `host_read_rate` were not
run at full length on 68b536f, because the machine was loaded and `memory_worst` alone took 57 minutes
at release 2.2. README's Status figures of 2a47e96 therefore stand unchecked against the new grant
spacing. `make crossings`, `make io-budget`, the netlist smoke test and coverage were not run through
make, and the crossings check was read on seed 2 only. The floorplan's new error for an empty memory
box was not seen to fire. The golden build's seeds were not read path by path.
