# Line coverage, netlist smoke and four-state run

## Line coverage

Line coverage is Verilator's own (`--coverage-line`), taken on the RTL only: `flow/coverage.vlt` turns
it off for the testbench and the cell models. A line is a coverage point of Verilator, which is a
statement line inside a procedural block or one of its branches. Continuous assignments and instances
carry no point, so pulse_sync, receive_phy and transmit_phy do not appear. Every run of
`tests/run --ci` writes its own data file, and `make coverage` merges them with `verilator_coverage`,
reports each rtl/ folder and module, lists the unreached lines from the annotated sources and fails
under 90 %.

The run below was made on the RTL of f6a87d9, with the tree of 4b4229e, as
`JOBS=2 tests/run --coverage --ci` followed by the merge and report steps of `flow/coverage`. All 61
runs passed (40 top-level tests of the `ci` and `finding` sets, the scoreboard bench's random run and
its 20 case files) and each wrote its data file. It took about 46 minutes on a loaded machine.

```
total: 3029 of 3123 lines of rtl/ reached, 96.99 % (target 90 %)
sources with no line points (instances and assignments only): rtl/cdc/pulse_sync.sv rtl/link/receive_phy.sv rtl/link/transmit_phy.sv
```

| Folder | Lines | Reached | Coverage |
|---|---|---|---|
| rtl/cdc | 100 | 100 | 100.0 % |
| rtl/engine | 385 | 361 | 93.8 % |
| rtl/host | 562 | 514 | 91.5 % |
| rtl/judge | 566 | 564 | 99.6 % |
| rtl/link | 577 | 568 | 98.4 % |
| rtl/log | 280 | 278 | 99.3 % |
| rtl/memory | 471 | 466 | 98.9 % |
| rtl/stats | 122 | 118 | 96.7 % |
| rtl/top | 60 | 60 | 100.0 % |
| Total | 3123 | 3029 | 97.0 % |

Modules below 100 % are listed next. Every other module reaches all its lines.

| Module | Lines | Reached | Coverage |
|---|---|---|---|
| bus_engine | 237 | 213 | 89.9 % |
| host_interface | 253 | 211 | 83.4 % |
| register_file | 199 | 194 | 97.5 % |
| flash_programmer | 70 | 69 | 98.6 % |
| scoreboard | 550 | 548 | 99.6 % |
| frame_parser | 75 | 70 | 93.3 % |
| frame_receiver | 104 | 103 | 99.0 % |
| lane_aligner | 167 | 164 | 98.2 % |
| log_merge | 190 | 188 | 98.9 % |
| memory_port | 44 | 43 | 97.7 % |
| sdram_capture | 12 | 11 | 91.7 % |
| sdram_controller | 336 | 333 | 99.1 % |
| statistics | 122 | 118 | 96.7 % |

The log, judge, engine, memory and host units are being changed, so these figures will be taken
again at the release. Note that the lcov file of `verilator_coverage` places some points one line
above their statement, so the line numbers below come from its annotated sources, which the report
checks against the lcov counts.

### Unreached lines

| Group | Lines | Why no test reaches them | Matters |
|---|---|---|---|
| Default arms of fully decoded case statements | bus_engine 193, 527; host_interface 260, 598, 698; register_file 385, 408, 435; flash_programmer 173; frame_parser 148; frame_receiver 131; memory_port 144; sdram_controller 627 | every value of the state or address is decoded by its own arm | no |
| Host command errors | host_interface 417-421, 458, 468-469, 532-535, 560-561, 572-575, 579-586 | no test sends an unknown opcode, a word count out of range, or a memory command while the memory is not ready or is reset during the transfer, so no error reply and no skip of a refused payload is made | yes, the error replies are part of the bridge protocol |
| Register access across a core reset | host_interface 485-489, 495-497, 509-513 | `reset_core` reads only after the reset ends, so no request is cleared from the crossing and sent again, and no register access times out | yes, this is the reset rule of the requirements |
| Script error stops and a host stop | bus_engine 381, 460-465, 467, 470-472, 474-476, 560-561, 565 | no script has a bad opcode, a bad loop, a block crossing or a third failed repair, and no test stops a script that is still running | yes, error_stop and its code are seen at the registers |
| Descriptor with a count of zero | bus_engine 500-501 | no script contains one | little |
| Memory reset during a descriptor fetch | bus_engine 198-199, 208 | the memory reset of `reset_memory` never lands while a fetch is in flight | yes, the command must be fetched again |
| Link faults that the SoC model does not make | lane_aligner 195, 243, 260; frame_parser 114-116, 146; scoreboard 727-728 | the lanes always align and a frame with a good CRC always holds well-formed completion messages, so no lane fails and no MALFORMED record is given | yes for MALFORMED, which is a judged class |
| Statistics overflow and one register | statistics 84, 283-284, 292 | the event queue never fills at the tested rates, and no test reads LATENCY_SUM_HIGH | little |
| Memory start-up faults | sdram_controller 577-578; sdram_capture 63 | the SDRAM model always answers at the expected latency, so calibration never fails and the capture stream never slips | little in simulation, the failure is reported in REG_MEM_STATUS |
| Ring wrap and a short batch | log_merge 352, 360 | the ring never wraps (README, known issue 7) and a port's FIFO never runs empty inside a batch | yes for the wrap count |
| Register writes and reads not made | register_file 307, 400 | no test reads PORT_SCRIPT_POINTER or writes an outstanding limit of 0 | little |

Four tests would reach most of the lines that matter: host command errors (unknown opcode, counts of 0
and 1025, memory access during a memory reset), a register access held across a core reset for longer
than its time limit, scripts with each error stop and a host stop in mid-run, and a memory reset timed
to land inside a descriptor fetch. The ring-wrap tests of the review set will reach the wrap count.
