# Assertions of the forwarding and slot rules

Four rules of the scoreboard and the statistics unit rested on reasoning alone (runs/scoreboard_bypass_select.md,
runs/histogram_growth.md). They are now assertions in the RTL, inside `ifndef SYNTHESIS`. Yosys'
read_slang defines SYNTHESIS, so synthesis never sees them, and every Verilator bench that holds either
unit is built with `--assert` (tests/run, the histogram, statistics and judge unit benches). A failed assertion prints
`%Error` with its text and stops the simulation, and tests/run and the unit bench scripts then judge
the test as failed and show that line.

| Unit | Assertion | Configurations |
|---|---|---|
| scoreboard | the entry that decide takes from the RAM-output stage equals the newest write to its tag, kept in a shadow copy of every table write | both |
| scoreboard | the quarantine base of every push equals the retrain time for a retrain and the deadline otherwise | both |
| statistics | at most two bins wait (`bins_waiting` never 3) | field upgrade |
| statistics | no latency operation is captured in the cycle after another one's update, two slots behind it (`update_latency \|=> !capture_latency`) | field upgrade |

The statistics rules sit at the end of the `binned` block, which exists only with HISTOGRAM set, so
the release 1.0 configuration is built with none of them.

## A case for both forwards at once

Giving the E forward priority over D passed every test before (runs/scoreboard_bypass_select.md),
because no input wrote one tag in two slots in a row and read it again two slots later. The scoreboard
bench now has such a case, `scoreboard_forward_order.txt`. A read of four words lands its first piece
of two words in the slot before the sweep reaches tag 0, with a timeout that makes the sweep retire
the tag there, and the second piece is read while both writes are still in flight. The case expects
at least one cycle in which the RAM-output stage finds its tag in both D and E (`double_forwards`),
besides a TIMEOUT and a LATE for the request. tests/run now also runs `tests/cases/scoreboard_*.txt`
as timed scoreboard cases.

The case depends on the sweep's position after the clearing walk. With a timeout of 511 or 514
instead of 512 the same stimulus fails against the bench's reference on the correct RTL, because the
reference decides lateness at the cycle in which the bench sends a header and the card two to three
cycles later. A piece that close to its deadline is outside what the unit bench judges exactly.

## Planted violations

Each violation was planted in a copy of rtl/ outside the repository and run with
`RTL_DIR=... BENCH_DIR=... tests/run scoreboard` or `make -C tests/unit/histogram RTL_DIR=...`.

| Planted in | Change | Failing test | Message |
|---|---|---|---|
| scoreboard | E forward ahead of D in `stored_c` | `scoreboard scoreboard_forward_order.txt` (1 of 26) | `scoreboard: tag 0 in C is not its newest write (kind 1)` |
| scoreboard | E forward removed | 10 of 25 scoreboard runs, `random` and `scoreboard_pieces.events` among them | `scoreboard: tag 206 in C is not its newest write (kind 1)` |
| scoreboard | quarantine base chosen by `!late` alone | 5 of 25, `random`, `scoreboard_gap_pieces.events`, `model_duplicate_after_bad_status.txt` among them | `scoreboard: quarantine base of tag 3 is 355, the retrain decision gives 1767` |
| statistics | a register read's capture also takes a bin place | histogram unit bench `one_bin` (the other seven fail on their bin values) | `statistics: 3 bins waiting` |
| statistics | the queue ahead of waiting bins in the slot | all eight histogram unit bench tests | `statistics: latency update two slots behind another` |
| statistics, at 199379b | the same | top level `histogram_write_burst` (`histogram_fixed_latency` and `histogram_statistics_clear` pass) | `... in tb_top.card.core.port[0].stats.binned: statistics: latency update two slots behind another` |

The first two rows were run before the forward order case existed as well. The swapped priority then
passed all 25 runs, as in the earlier record. The case's own check was seen to fail once: with both
pieces 8 cycles later it reports `0 reads found their tag in both older forwarded writes, at least 1
expected`.

tests/run now also fails a test whose log holds a `%Error` line when the simulation ends with status 0.
Verilator stops on a failed assertion, so this matters only if a bench is ever run without that stop.
A copy of the scoreboard bench that printed such a line at its end gave `0 passed, 26 failed`.

At the pins only a burst of write acknowledgements backs the done queue up far enough to reach the
slot rules, so of the top-level tests only `histogram_write_burst` is known to reach them. The unit
bench reaches them in every test.

## Checks

| Check | Result |
|---|---|
| `make lint` | clean |
| `make synth`, field upgrade, before (79a357d) and after (f3a6d68) | same statistics file: 41,127 LUT4, 5,849 CCU2C, 41,449 TRELLIS_FF, 99 DP16KD |
| `make four-state` at f3a6d68 and at 199379b | passed, 0 unknown outputs after reset |
| `tests/run scoreboard` | 26 of 26 |
| `make -C tests/unit/histogram` | 8 of 8 |
| `make -C tests/unit/stats_dev sim` | 6 of 6 |
| `tests/unit/judge_dev/run.sh` | passed, 0 errors |
| `JOBS=2 tests/run --ci`, field upgrade, 199379b | 105 of 105 (35 verdicts taken from a first run of the same content) |
| `FIELD_UPGRADE=0 JOBS=2 tests/run --ci`, 199379b | 97 of 97 (27 taken from a first run) |
| planted fault row 14, `flow/mutants.py run OUT 14` | caught by `histogram_fixed_latency`, the row now in rtl/stats/histogram_bins.sv |

The release 1.0 bench holds the scoreboard's two messages once per port and none of the statistics
unit's, found by searching the C++ that Verilator generated for each configuration.

Not run: `make coverage`, in which the assertions' lines can count as uncovered, `make netlist-smoke`,
the whole planted-fault set and CI. The whole device was synthesized but not placed with the
assertions or with the split statistics unit (runs/histogram_growth.md).

## Memory arbiter grant spacing

The arbiter's readiness, registered spare tokens and late debit are right only because two grants are
five or more cycles apart. An assertion in `memory_arbiter.sv` (simulation only) checks the spacing,
and the memory unit bench now builds with `--assert`. In a throwaway copy with the cooldown after a
grant set to 3, `tests/unit/memory_dev/run_bench.sh host_word` stopped with
`memory arbiter: grant 4 cycles after the last one`. The unchanged arbiter passed `host_word`.
