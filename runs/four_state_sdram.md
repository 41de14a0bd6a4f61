# Four-state run through SDRAM traffic

`make four-state` used to end at about 49 us, before the SDRAM's 200 us power-up wait was over, so it
never saw a memory command beyond the wait. The bench now runs to about 283 us with the controller's
full power-up count. After the wait it reads the reset MARK from the ring, writes and reads back a
script for each port through the host, runs the four scripts (a fetch on each port), makes a clear
and a trigger MARK, and reads the flash identification and four bytes. The specification's section
"Four-state run" lists the traffic and the checks. A passing run takes about 1.5 minutes on one core, so
the power-up count did not need a shorter setting. Times below are wall clock on a shared machine,
Yosys' elaboration included.

## Undriven data bus

The first run gave an unknown read calibration:

```
four_state_bench: REG_MEM_STATUS 0000Xx0X at 213549791 ps
```

The calibration compares `sdram_dq` with its pattern in every cycle of its window, and in most of them
nothing drives the bus. The bench left the bus at z, which the pin model passes on as an unknown
compare. flow/serenje.lpf sets no PULLMODE for `sdram_dq` or `bridge_data`, so in the device these
pins keep the default, which the Trellis database gives as DOWN for every PIO. The bench now
declares both buses with a pull-down, and the calibration measures 8 cycles
(`REG_MEM_STATUS 00000801`). Each write command also checks that the card drives every DQ pin, which
the pull-down would otherwise hide.

## Return delay line pointer

With the pull-down in place the run fails on the RTL of bcda41d:

```
four_state_bench: REG_MEM_STATUS 00000801 at 213733117 ps
ERROR 214299761 ps: unknown bridge data written to the host, 000000000000000000000001xxxxxxxx
ERROR 214416423 ps: register 0018 read as 0000000000xxxxxxxxxxxxxxxxxxxxxx
ERROR 214699745 ps: unknown bridge strobe or output enable, 000000000000000000000000000001x1
ERROR 214790000 ps: unknown SDRAM command or clock, 0000000000000000000000000010xxx0
four_state_bench: 2157254 unknown outputs after reset, 9 traffic errors
```

A waveform dump of the window from 211.6 us leads to `line_write` in sdram_controller, the write pointer
of the return delay line. It has neither a reset nor an initial value, so it stays x, and so does
every marker read from the line. The markers are masked until the calibration sets `initialised` at
211.79 us. From then on `returning_valid` is x, then the response pushes of all six memory clients,
the log merge's written count, the host interface's parser, and at 214.79 us the register bus and every
output. In the device the pointer starts at 0 and any start value works, so this is not a fault of the
device, but the run cannot pass while the pointer is unknown. The file belongs to the memory unit and is
not changed here. A scratch copy of the tree with `logic [4:0] line_write = 5'd0;` passes, and in it
no other register without an initial value reaches a checked output.

| Run | Unknown outputs | First unknown | Result | Time |
|---|---|---|---|---|
| bench without pull-down, RTL of bcda41d | 528,153 | SDRAM command pins at 211.77 us | fail | 124 s |
| `make four-state`, RTL of bcda41d | 2,157,254 | bridge data at 214.30 us | fail | 172 s |
| scratch copy, `line_write` starting at 0 | 0 | none | pass | 83 s |
| scratch copy, `flow/four_state --plant` | 48 (8 log record words, 8 read back on the data bus, 32 bridge bytes) | log record word at 256.95 us | caught | 120 s |

The first row's bench also shared a loop variable between two blocks, which cost one register
read-back check and was corrected with the pull-down.

## Planted unknown

`flow/four_state --plant` forces the log merge's `mem_wdata` to x for 2 us from the flush cycle of the
log clear, which covers the clear MARK and the trigger MARK after it. In the scratch copy it was caught
at the first word of the clear MARK, and the host's read of the ring returned x for both MARKs:

```
four_state_bench: log merge write data forced to x at 256726667 ps
ERROR 256950313 ps: unknown log record word written to SDRAM, xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
ERROR 260531245 ps: ring slot 0 holds xxxxxxxx xxxxxxxx xxxxxxxx xxxxxxxx, a MARK of reason 3 expected
four-state: the planted unknown was caught
```

Four more checks were each seen to fail once in the scratch copy, by forces from a module that was
compiled beside the bench for that run only. The card releasing DQ 0 during a write, driving
`bridge_data` while `bridge_oe_n` was low, not driving it under `bridge_wr_n`, and an unknown
`flash_mosi` during the identification gave 2, 1, 1 and 32 reports in those checks.

## Not checked

The links never come up, so no request, completion, scoreboard record or trace record is made, and the
log carries only MARKs. No memory, core or bridge reset is given after power-on. The SDRAM model folds
rows and columns into 64 Ki words and checks no SDRAM timing. Only the default build (`FIELD_UPGRADE`
1, not the golden build) was run. A refresh at 211.82 us in the scratch copy carries an unknown bank and
address, which a refresh ignores, so the address check leaves refreshes and precharges of all banks
out.

## After the fix

The pointer was then given a synchronous reset with the controller's other state (commit 1107663), and
the run passes on main at 9425a3a merged with this bench: 0 unknown outputs and 0 traffic errors in
111 s. `flow/four_state --plant` on the same tree reports 48 unknown outputs and 10 traffic errors and
counts the planted unknown as caught.
