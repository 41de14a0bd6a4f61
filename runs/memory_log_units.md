# Memory and log units out of context

The device runs missed the core clock partly in the log builders, whose events from the scoreboard
ran through the trace sampler's adder into the drop counter and the record FIFO's pointers, and missed
the mem clock on one seed where the controller's `running` select fed the output stage beside the
bank 8 pins. The builders now register their events with their settings, sample trace without an
adder, count losses a cycle late and use a registered FIFO full flag. The controller registers its
select, and the output stage takes that register with nothing between. The merge and the memory ports
register what they send to other units.

The same units also carry new function: the merge writes four records per SDRAM command and keeps a
host read pointer with an overrun count. Logic larger than its job was then removed. The controller's
33-stage marker chain became a 32-entry LUT-RAM delay line, write-only ports keep one bit per response
instead of 35, and the merge sends MARKs from their own register.

Each unit was synthesized by `flow/ooc` (flow/synth.tcl) and placed and routed with nextpnr-ecp5
out of context a third above its clock. The base commit 2a18a84 and commit ed14b77 (items above
except the trimming) were placed on seed 1 only. `flow/ooc` could not pack memory_system before commit
5d7c0a6, and the mem_capture clock had no target before commit 129a490, so the base run leaves it out.

| Unit | Commit | Seeds | LUT4 (TRELLIS_COMB) | DP16KD | Clock, MHz (target) |
|---|---|---|---|---|---|
| memory_system | 2a18a84 | 1 | 4,319 | 5 | mem 175.56 (177.8), core 167.67, bridge 167.84 |
| memory_system | ed14b77 | 1 | 4,349 | 5 | mem 176.93 (177.8), core 181.42, bridge 183.35, capture 246.55 |
| memory_system | 851bdbd | 1, 2, 3 | 3,937 | 5 | mem 192.64, 192.23, 189.97; core 167.98, 165.29, 153.28; bridge 170.65, 151.77, 195.39; capture 342.82, 354.23, 332.56 |
| memory_system | 1ce74f1 | 1, 2, 3 | 4,053 | 5 | mem 219.25, 206.91, 210.00; core 191.98, 180.12, 187.09; bridge 189.07, 197.28, 194.55; capture 336.59, 300.84, 254.97 |
| log_builder | 2a18a84 | 1 | 820 | 4 | 115.31 (100) |
| log_builder | fa47e11 | 1, 2, 3 | 823 | 4 | 161.37, 165.15, 152.14 |
| log_merge | 2a18a84 | 1 | 1,107 | 0 | 177.40 (100) |
| log_merge | ed14b77 | 1 | 1,497 | 0 | 96.26 (100) |
| log_merge | 851bdbd | 1, 2, 3 | 1,458 | 0 | 111.63, 118.19, 109.71 |

```
log_builder 2a18a84 seed 1  8.77 ns  trace_count -> dropped[31]           4.18 ns logic, 4.59 ns routing
log_builder fa47e11 seed 1  6.19 ns  trace_count[11] -> lost_q[1]         1.64 ns logic, 4.55 ns routing
memory      2a18a84 seed 1  5.71 ns  controller.window_index -> controller.wait_count[13]
memory      851bdbd seed 1  5.20 ns  controller.in_run -> controller.wait_rp[1] (CE)
log_merge   ed14b77 seed 1 10.49 ns  room[2] -> read_count[21]            5.18 ns logic, 5.31 ns routing
log_merge   851bdbd seed 1  8.96 ns  batch_left[1] -> frozen (CE)         2.40 ns logic, 6.56 ns routing
```

The memory system fell by 382 LUT4 (8.8%) from the base at commit 851bdbd. Registering the ports'
cmd_ready and wdata_ready at commit 1ce74f1, with a skid register on each write queue, put 116 back,
so the final figure is 4,053, 266 (6.2%) below the base. The log, four builders and the merge, went
from 4 x 820 + 1,107 = 4,387 to 4 x 823 + 1,458 = 4,750. The growth is the merge's new function (four
record commands with their size queue, the read pointer, the overrun count and the registered
outputs). The trimming took 39 LUT4 from the merge, and the builders' record and hold multiplexers,
which hold most of their 823, are needed for two events a cycle into one FIFO port. Both units stay
above the customer's estimates of 2,400 and 3,600.

A whole-device place and route of commit 8d144c7 (the RTL of 041457d) was started on seeds 1 and 2
with the static placer and router2. Placement took 558 s on seed 1, but after about 35 minutes of
routing router2 still had 3,682 and 6,222 overused wires at iterations 48 and 24, rising on seed 1,
and both runs were stopped. They give no device figure.

The README's earlier figures (memory system 3,778, log 4,399) came from the units' own scripts, which
delete the ODDRX1F before synthesis, and are not comparable with these. The device has not been placed
again, so the core and mem clock figures on the device are unchanged. mem_ready became a register in
commit 041457d, which only the 1ce74f1 runs include.
