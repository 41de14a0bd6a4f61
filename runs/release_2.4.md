# Release run 2.4

Release 2.4 mends six RTL defects that release 2.3 showed at its pins, adds the golden image's routing
and netlist to the sign-off checks, and checks every falling-edge bridge register against the low time.
Each defect has a new top-level test, written from the documents on the RTL of a6c3874 (release 2.3)
and seen to fail there in both configurations before the RTL was changed.

## Defects and their tests

| Defect | Test | On a6c3874 | After |
|---|---|---|---|
| `led` showed the PLL locks and a heartbeat, not the links | `led_link_state` | `led 0x7, expected 0x0` at power-on and at every later step | passes |
| PORT_CRC_ERRORS lost the last frames of a bad-frame burst | `crc_errors_retrain` | bursts of four gave +3 and +2, a burst of five +2 | passes, +4 for each burst of four |
| a start written while the port runs restarted the trace sampling count | `trace_start_while_running` | candidates 191, 199, 207 and 166 more written instead of 192, 200, 208 | passes |
| the record that fired the trigger went after the MARK, or was lost at POST_COUNT 0 | `trigger_record_post_zero`, `trigger_record_post_count`, `trigger_two_ports` | the slot before the MARK held another record, PORT_LOG_DROPPED 2 where 1 was due, neither of two ports' records written | passes |
| an error stop dropped the request waiting for a tag | `error_stop_waiting_request`, `error_stop_bad_descriptor` | the SoC saw 14 requests of 15 at limits 1 and 14, and 5 of 6 after op 7, an empty LOOP and a nested LOOP | passes |
| a memory reset between the calibration's pattern write and its restore left the pattern in word 0 | `memory_reset_in_calibration` | `word 000000 reads a55a3cc3 (the calibration pattern)` | passes |

Causes and mends, in the order of the table:

- `serenje_top` drove `led` from the PLL locks and a heartbeat. It now drives `link_up`.
- The receiver counted bad frames in rx_sclk and reset the count at every receive reset, and the count
  reached the core through a `value_sync` handshake, slower than the fault that ends the link. The
  link control added the count only while `link_up` was high, so a burst's last frames were lost. The
  count is now kept through receive resets, crosses in gray code through `bit_sync` as fast as the
  fault, and every step of it is added. Crossings: four handshakes and four held buses fewer, four
  gray crossings more.
- The relayed start went to the log builder's sampling restart even when the bus engine ignored it.
  The restart is now gated by the engine's `running`.
- The builder raised the trigger as the record entered its FIFO, and the merge wrote the MARK at once.
  Each builder now flags the records that raise the trigger while it is armed, offers no batch of four
  while one waits, and the merge writes the MARK once every port that raised the trigger has given up
  its flagged record. A raising record that finds its FIFO full still fires the trigger. The log unit
  bench's `trigger_storm` hung on a first version without that rule, because its triggering record is
  lost in a full FIFO.
- The bus engine cleared its issue register on every stop. It now keeps a request that passed its
  checks before a script's stop, and drops it only after a failed repair.
- The controller saved word 0 afresh in every calibration. A flag kept through memory resets now marks
  a calibration cut after its pattern write, and the next calibration keeps the words saved before the
  cut.

REG_VERSION reads `0x0002_0401` in the field upgrade and `0x0001_0400` in the release 1.0
configuration.

## Checks added to the release

The golden build's routing goes through `make golden-crossings` and `make golden-io-budget`, and its
netlist and configuration through `make golden-netlist-smoke` and `make golden-four-state`
(runs/golden_checks.md, which also gives the planted inputs that each check failed on). The interface
budget prints a margin for each of the ten falling-edge bridge registers against the low time, and
takes the falling-edge inputs' setup at the shortest high time (7.50 ns) and their hold at the longest
(9.17 ns), where half a period had overstated the setup margin by 0.83 ns.
