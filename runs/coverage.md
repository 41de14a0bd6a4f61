# Line coverage, netlist smoke and four-state run

## Line coverage

Line coverage is Verilator's own (`--coverage-line`) and is taken on the RTL only, because
`flow/coverage.vlt` turns it off for the testbench and the cell models. A line is a coverage point of Verilator, which is a
statement line inside a procedural block or one of its branches. Continuous assignments and instances
carry no point, so pulse_sync, receive_phy and transmit_phy do not appear. Every run of
`tests/run --ci` writes its own data file, and `make coverage` merges them with `verilator_coverage`,
reports each rtl/ folder and module, lists the unreached lines from the annotated sources and fails
under 90 %.

The run below is `make coverage` (4 jobs) in the release run of 34d7fe5. It judged 85 runs (52
top-level tests of the `ci` and `finding` sets, the scoreboard bench's random run and its 20 case
files, and the twelve tests of tests/lists/coverage.list), of which 83 passed and 2 failed, the two
listed in tests/known_misses, and every run wrote its data file. The target passed in 1,785 s on a
machine shared with the rest of the release run. Note that smoke and reset_port alone reached 92.99 %
in an earlier run, so the 90 % bar says little on its own, and the list below is the more useful
result.

```
total: 3252 of 3286 lines of rtl/ reached, 98.97 % (target 90 %)
sources with no line points (instances and assignments only): rtl/cdc/pulse_sync.sv rtl/link/receive_phy.sv rtl/link/transmit_phy.sv
```

| Folder | Lines | Reached | Coverage |
|---|---|---|---|
| rtl/cdc | 102 | 102 | 100.0 % |
| rtl/engine | 387 | 385 | 99.5 % |
| rtl/host | 588 | 572 | 97.3 % |
| rtl/judge | 571 | 569 | 99.6 % |
| rtl/link | 594 | 588 | 99.0 % |
| rtl/log | 315 | 314 | 99.7 % |
| rtl/memory | 536 | 533 | 99.4 % |
| rtl/stats | 133 | 129 | 97.0 % |
| rtl/top | 60 | 60 | 100.0 % |
| Total | 3286 | 3252 | 99.0 % |

Modules below 100 % are listed next. Every other module reaches all its lines.

| Module | Lines | Reached | Coverage |
|---|---|---|---|
| bus_engine | 239 | 237 | 99.2 % |
| flash_programmer | 70 | 69 | 98.6 % |
| host_interface | 268 | 256 | 95.5 % |
| register_file | 210 | 207 | 98.6 % |
| scoreboard | 555 | 553 | 99.6 % |
| frame_parser | 75 | 72 | 96.0 % |
| frame_receiver | 104 | 103 | 99.0 % |
| lane_aligner | 172 | 170 | 98.8 % |
| log_builder | 83 | 82 | 98.8 % |
| memory_port | 50 | 49 | 98.0 % |
| sdram_controller | 381 | 379 | 99.5 % |
| statistics | 133 | 129 | 97.0 % |

The twelve tests of the coverage list were written from the specification and the interface manual
for the groups that the previous run left unreached and that matter: host command errors, register
accesses across core resets, script error stops and a host stop, descriptor fetches and host
transfers cut by memory resets, ill-formed frames and a lane that never aligns. Five of them failed
on the RTL they were written against. Three were fixed in the RTL (a packet behind a refused
MEM_WRITE lost its first byte, a frame MALFORMED record carried the epoch, a MEM_READ cut by a memory
reset sent a torn word), and `nested_loop_stop` and `loop_stop_pointer` fail on 34d7fe5 and are
listed in tests/known_misses. Note that the lcov file of `verilator_coverage` places some points one
line above their statement, so the line numbers below come from its annotated sources.

### Unreached lines

| Group | Lines | Why no test reaches them | Matters |
|---|---|---|---|
| Default arms of fully decoded case statements | bus_engine 195; host_interface 289, 636, 735; register_file 400, 423, 452; flash_programmer 173; frame_parser 148; frame_receiver 131; memory_port 145 | every value of the state or address is decoded by its own arm | no |
| Register access timed out on the register bus | host_interface 543-547 | the register bus answers every access it takes, and a core reset sends a held access back to be sent again, which `register_core_reset` reaches | little |
| Memory reset after the last word of a MEM_WRITE | host_interface 610-613 | `host_write_memory_reset` cuts the packet while its words still arrive, and the few cycles between the last word and the SDRAM's done are not hit | little, the reply is the same `0xEE 0x04` |
| Start while a fetch command waits for its grant | bus_engine 210 | no test starts a port while a fetch of its earlier run still waits for the arbiter | little |
| Frame parser skip paths | frame_parser 116, 146 | the ill-formed message of `malformed_frames` is always the last in its frame, and no frame arrives before the table is ready | yes, the messages after an ill-formed one must be dropped |
| Message that is not a completion at the scoreboard | scoreboard 736-737 | the frame parser drops such messages, so none reaches the scoreboard | no |
| Aligner conflict and verify failure | lane_aligner 205, 270 | a stuck lane fails at the centre step, and no lane changes its rotation within a run or fails verification | little |
| Statistics overflow and latency refresh | statistics 96, 318-319, 327 | the event queue never fills at the tested rates, and no test reads LATENCY_SUM_HIGH of a set being refreshed | little |
| Log builder filter end | log_builder 74 | the filter window after a clear never runs out while filtering | little |
| Memory calibration failure | sdram_controller 647-648 | the SDRAM model always answers at the expected latency | little in simulation, reported in REG_MEM_STATUS |

### Tests for the unreached lines

Five of the groups above that matter were later given tests written from the specification and the
interface manual. Three reach their lines at the pins. The other two cannot, and unit benches reach
them. The counts come from `JOBS=3 flow/coverage build/cov16` with the six tests of
tests/lists/stop_bridge.list on the RTL of 34d7fe5, and from the two unit benches built with
`--coverage-line` and annotated with `verilator_coverage`. The coverage run failed as a whole, because
`calibration_failure` stops at the SDRAM model's first timing error and writes no coverage data, so
that test was run again with `+verilator+error+limit+1000` to give its counts.

| Lines | Test | Hits | Verdict |
|---|---|---|---|
| frame_parser 115 and 145, the rest of a frame dropped after a message that is not a completion | `malformed_mid_frame` | 6 | pass |
| host_interface 609-612, a memory reset between the last word of a MEM_WRITE and its done | `host_write_drain_reset` | 2 | pass |
| sdram_controller 646-647, a failed read calibration | `calibration_failure` | 2 | fail, tRAS(max) and refresh errors |
| host_interface 542-546, a register access timed out in REGISTER_WAIT | host unit bench, core clock stopped | 1 | pass |
| bus_engine 208-209, a start while the fetch command waits for mem_cmd_ready | bus engine bench `start_fetch_waiting` | 1 | pass |

In the card the host interface waits in REGISTER_WAIT only for a register bus that has taken the access,
and the register file answers every access a few core cycles after taking it. The access times out only
if the core clock stops without a core reset, which the lock loss of PLL_C never allows. The fetch
command of a bus engine is taken by its memory port at once and waits for the arbiter's grant there, so
mem_cmd_ready is low with a command offered only in the core cycle in which a memory reset reaches the
port before the engine. The top-level `start_fetch_waiting` restarts a port while a fetch of its earlier
run is still in flight at the memory port (three of four restarts in its run), and the unit bench holds
the engine's command instead. With the cancel at lines 208-209 removed, the unit bench fetches
descriptor 53 as the new run's first descriptor and fails. Line numbers in this section are those of the
source files.

## Four-state run

Icarus 13 cannot read the RTL as it stands. It rejects the named assignment patterns of
host_interface, scoreboard, memory_port and sdram_controller and the `inside` operator of the
scoreboard, it takes the loop variable of memory_arbiter for a non-constant index, and it aborts while
elaborating line 223 of log_merge and the `events` port of log_builder. `make four-state` therefore
has Yosys read the same sources with read_slang, as synthesis does, and write the elaborated design as
Verilog before any optimisation or mapping. Icarus simulates that with the project's models of the
ECP5 clock and I/O cells.

Note that the elaborated design holds multiplexers in place of every if and case, so an unknown select
gives an unknown result where the RTL would take the else arm. The check is stricter than a four-state
run of the RTL. Every unknown that it reports still starts in a register with neither a reset nor an
initial value, but one that the RTL would hide behind a branch can persist.

The bench (tests/four_state) drives the 25 MHz oscillator and the 60 MHz bridge clock, answers the
SDRAM at CAS latency 3 and gives every receiver a 200 MHz forwarded clock with idle lanes. Once the
core, memory, bridge and all four transmit resets are released (10.31 us), every checked output is
tested for X and Z whenever one of them changes, until the end of the run. The host then reads REG_ID and
REG_TIME_LOW, writes and reads back REG_LOG_POST_COUNT eight times with a REG_STATUS read after each,
and the links keep training for another 20 us. The run ends at about 41 us, so the SDRAM's 200 us
power-up wait is not finished and no memory traffic is made.

| Run | Checks that found an unknown | Outputs found unknown | Result |
|---|---|---|---|
| `make four-state` at eec6c98 | 82,367 | SDRAM command pins from 10.34 us, LVDS lanes of every port from 10.40 us | fail |
| `make four-state` at 514a5f0 (bit_sync starts at zero) | 46,952 | SDRAM command pins from 10.34 us | fail |
| scratch copy of 514a5f0, sdram_controller `state` starting at POWER_UP | 0 | none | pass |
| the same scratch copy with the core reset of the heartbeat counter removed (planted) | 46,972 | led[3] from 10.31 us | fail |

Every run answered all 27 register accesses correctly. The planted run shows that an uninitialised
register is caught at the first check after reset:

```
ERROR 10313333 ps: unknown LED or trigger output, 000000000000000000000000000x1110
four_state_bench: 46972 unknown control outputs after reset, 0 traffic errors
FAIL four_state
```

The LVDS lanes were unknown because value_sync compares its request toggle with the output of a
bit_sync, which is unknown for two cycles after power-up. In the elaborated design the toggle then
becomes unknown and never clears, so the send mode reaching each transmitter is unknown, and the lane
bits in which training patterns A and B differ follow it. bit_sync now starts its flops at zero, their
power-up value in the device. `JOBS=2 tests/run smoke reset_port` passes after that change (2 passed,
0 failed).

The SDRAM command pins are unknown because `state` in sdram_controller has no initial value and is
loaded only by the reset, while `mode_loaded`, which a memory reset must not clear, is updated from
`state` at the first mem clock edge. It stays unknown until the INIT_MODE step 200 us later, and the
POWER_UP arm that it guards drives unknown commands in the meantime. In the device both registers come
up at zero and the pins are correct. An initial value of POWER_UP for `state` clears it in the scratch
run. That file belongs to the memory unit and is not changed here, so `make four-state` fails until it
is.

## Netlist smoke

`make netlist-smoke` writes the netlist of `make synth` as Verilog with Yosys and builds the top-level
testbench on it with Verilator, then runs `smoke`. The logic, carry, flop and distributed RAM cells
use Yosys' installed ECP5 models (cells_sim.v and the files it includes) where they lie. The block RAM
(DP16KD) has no working model there and uses the project's own in sim/netlist. The PLL, delay,
gearing, edge-clock and configuration-clock cells, which Yosys does not model, use the project's own
models in sim/ecp5, the same ones as the RTL bench.

Three things had to be done. The testbench probes signals inside the card that the flat netlist no
longer has, so tb_top leaves those probes out when NETLIST is defined. The smoke test reads none of
them, and the flash model's clock, which is taken from inside USRMCLK, is tied low. Synthesis turns
each BB into a TRELLIS_IO, and Yosys' model of it compares T with z, which Verilator rejects 40 times,
once for each bidirectional pin:

```
%Error-UNSUPPORTED: build/netlist/serenje_top.v:1035427:6: Unsupported: tristate in top-level IO: 'T'
```

sim/netlist/TRELLIS_IO.sv is therefore read before Yosys' cells, and Verilator keeps the first
definition (MODDUP warning).

### Build time

The netlist of 875515c (`make synth`) holds 88,296 cells, among them 36,246 LUT4, 41,471 TRELLIS_FF,
5,498 CCU2C, 4,150 PFUMX, 638 TRELLIS_DPR16X4 and 107 DP16KD, in 1.13 M lines of Verilog. Verilator
inlines every cell into one flat model of 212 C++ files (189 MB). Verilating takes about 6 minutes and
4 GB on one core, and the rest of the time goes into the C++ compiler. Verilator's makefile compiles
the evaluation code at -Os, and one 1.7 MB file of it took 170 s at -Os, 25 s at -O1 and 13 s at -O0.
The initialisation code (the `__Slow` files) is compiled without optimisation in every case, and a
3.3 MB file of it took 20 s. With `-j N`, Verilator also concatenates the files into N groups of each
kind, so the earlier build at three jobs made six objects of about 30 MB each.

The target now passes `-MAKEFLAGS OPT_FAST=-O1` to Verilator and builds with four jobs by default
(`JOBS`). The cell models stay where Yosys installs them, and the netlist is written as before.

| Build of the netlist bench | Jobs | Result |
|---|---|---|
| -Os, grouped objects (f6a87d9) | 3 | 6 objects after about 20 minutes, stopped |
| -O1, separate objects, `make -f Vtb_top.mk OPT_FAST=-O1` in a scratch folder (875515c) | 4 | compiled in 364 s |
| -O1, grouped objects, `JOBS=3 flow/netlist_smoke` (875515c, beside two simulations) | 3 | verilated and compiled in 791 s |
| -O1, grouped objects, the target's Verilator command with a scratch copy of tb_top (875515c) | 4 | verilated in 344 s, compiled in 283 s, 655 s in all |

Mapping LUT4, CCU2C, PFUMX, L6MUX21 and TRELLIS_FF through the installed models with Yosys (`techmap
-autoproc -map cells_sim.v`) before writing the netlist was tried as well. It gives plain assignments
and always blocks, but the C++ is no smaller (246 files, 188 MB, 6:51 to verilate), and Verilator
reports 107 UNOPTFLAT loops because the models' vector wires join unrelated bits. It was not kept.

### Result

The netlist bench runs, and `smoke` fails on it. The card answers register reads over the FIFO
bridge, but not the first script write, and from then on every access times out:

```
[bridge_host] 423654475 no response to 21
[tb_top] 423654475 ERROR script of port 0 not written
[bridge_host] 624158485 no response to 11
[tb_top] 624158485 ERROR register write 1008 failed
...
[tb_top] simulation limit of 2500 us reached
FAIL smoke
- Verilator: $finish at 2ms; walltime 371.876 s; speed 6.787 us/s
```

This is the bench of the scratch build above, run with `+test=smoke +seed=1 +limit_us=2500`. A run of
the same binary without a limit gave the same two messages every 200 us up to 8.8 ms and was stopped
after 28 minutes. The RTL bench passes `smoke` at the same commit (`tests/run smoke`, 2 ms in 121 s,
12.6 us/s), so the netlist bench runs at about half its speed.

| Run at 875515c | Simulated | Wall time | Result |
|---|---|---|---|
| RTL bench, `tests/run smoke` | 2 ms | 121 s | pass |
| netlist bench, `+limit_us=2500` | 2.5 ms | 372 s | fail, no bridge response |

The fault is in the cell models, not in the netlist or the bench. The DP16KD of the installed
cells_sim.v is a blackbox with parameters and ports and no body, so in Verilator every block RAM output
reads zero. A scratch copy of tb_top that prints the bridge pins shows the card answering REG_ID with
the right value at 20 us and REG_MEM_STATUS until the memory is ready at about 220 us. The first script
write at 223 us is then taken and never answered, because the write path to the SDRAM passes through
block RAM FIFOs. The project's TRELLIS_IO model was also checked on its own in Verilator with a bus
driven from both sides, and it passes values both ways.

The fix is sim/netlist/DP16KD.sv, a block RAM model of the project's own, read ahead of cells_sim.v
like TRELLIS_IO. It covers what synthesis uses here: the widths 9, 18 and 36 with the same width on
both ports, CSDECODE 0b000, NOREG, the NORMAL and READBEFOREWRITE write modes, no initial contents and
no write on port B. In the 36-bit FIFOs, port A writes with its byte enables on ADA0 to ADA3 and the
word address on ADA5 to ADA13, and port B reads from ADB5 to ADB13. The low 18 bits go in on DIA and
come out on DOA, and the high 18 bits use DIB and DOB. Any other configuration, and any
non-zero INITVAL, stops the simulation with $fatal. A scratch bench of two instances (36 bits, and 18
bits in READBEFOREWRITE) read back both 36-bit words written and gave the old word on port A during a
write, and the same bench with REGMODE_A set to OUTREG stopped as it should:

```
[0] %Fatal: DP16KD.sv:140: Assertion failed in tbram.wide: DP16KD tbram.wide: configuration not modelled
```

The first version of the model left out CLKAMUX, CLKBMUX and the INITVAL parameters, which the netlist
sets, so Verilator stopped with PINNOTFOUND. With them added, `make netlist-smoke` was started again,
but it had not finished when this record was written, so whether `smoke` passes on the netlist is
still open.

Because the RTL finishes `smoke` near 2 ms, the target runs it with `+limit_us=5000`, so a stalled
netlist fails after about 12 minutes instead of running to the bench's 20 ms limit.

### Planted fault

A netlist with one LUT inverted was made from the synthesized one and given to the target:

```
yosys -p "read_json build/synth/serenje_top.json; \
  setparam -set INIT 16'h0ff0 serenje_top/c:core.port?0?.link.framer.crc_TRELLIS_FF_Q_10_DI_LUT4_Z; \
  write_json build/bad/serenje_top.json"
JOBS=3 flow/netlist_smoke build/bad/serenje_top.json build/bad/netlist
```

The LUT (INIT 16'hf00f) computes one bit of the CRC of port 0. This run was made before the DP16KD
model existed, and it was stopped during the simulation, so it shows nothing about the test.

## Field upgrade, release run of f8a3db4

`make coverage` of the field upgrade reached 3,413 of 3,442 lines (99.16 %) over the `ci` and `finding`
sets, with the histogram tests among them. The statistics unit, with the histogram, reached 225 of
232 lines (97.0 %). Its unreached lines are the done queue's reset branch (107), the shift of a second
waiting bin into the first slot (500 to 502), a forward of the capture stage to the same lane (544 to
545) and the COUNT word of a latency read (680). The second waiting bin needs a register read in each
of two slots that bins are waiting for, which the host's access rate at the pins does not give. The
histogram unit bench reads every 8 cycles under a burst, but its line coverage was not measured, so
whether it reaches these lines is not known.

| Unit folder | Lines | Reached |
|---|---|---|
| rtl/engine | 394 | 99.5 % |
| rtl/host | 616 | 98.2 % |
| rtl/judge | 567 | 99.6 % |
| rtl/link | 599 | 99.2 % |
| rtl/log | 321 | 99.7 % |
| rtl/memory | 545 | 99.8 % |
| rtl/stats | 232 | 97.0 % |

Unreached lines of the run, by file: bus_engine 200 and 215, flash_programmer 173, host_interface 285,
539 to 543, 632 and 731, register_file 327 and 521, scoreboard 735 and 736, frame_parser 108 and 148,
frame_receiver 131, lane_aligner 205 and 270, log_builder 74, memory_port 145 and statistics as above.
Of the lines of the release 1.0 list, the register bus timeout (host_interface 539 to 543) and the
fetch waiting for its grant are reached by the host and bus engine unit benches, not by this count.
