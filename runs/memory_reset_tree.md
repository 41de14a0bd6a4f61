# Memory reset tree and host read rate

At f6a87d9 two of the four seeds missed the mem clock (runs/merged_seeds.md). On seed 1 the limit
was inside the SDRAM controller: the current command's bank bits fanned out to a select of every
bank's timer count, a compare with one and the activate terms before `current_rc_ok`. On seed 4, and
on the best paths of seeds 2 and 3, it was the memory system's reset register, which the placer put
beside the shared synchronizer in the middle of the device, 60 tiles from the controller.

```
mem seed 1  7.89 ns  controller.address[9] (79,6) -> 6 LUTs -> controller.current_rc_ok   6.24 ns routing
mem seed 4  7.76 ns  memory.unit_reset (50,49) -> controller.word_issued LSR (77,14)      6.90 ns routing
mem seed 3  7.08 ns  memory.unit_reset (55,61) -> controller.wait_ras LSR (81,2)          6.22 ns routing
```

## Fix (commit c9a00b5)

- Each bank timer of the controller keeps a registered ready flag, set from the timer's own next
  state, so the current-bank copy meets only a four-way select and the issue term.
- The memory reset passes three plain registers in the memory system: one shared, then two kept
  chains of two, one for the controller and one for the rest of the unit. Both chains are equally
  deep, so the unit still leaves reset in one cycle.
- The controller now leaves its reset two cycles later, so the SDRAM pin registers hold the inhibit
  for two cycles after `mem_pin_reset` falls. The first command after a memory reset is still the
  precharge of all banks, as the memory unit bench checks.

Synthesis and `make seeds` were run in the worktree's build folder, static placer, router2, four
seeds side by side on a shared machine. `flow/timing_report.py --summary` gave:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core, f6a87d9 | 75.00 | 81.45 | 77.62 | 81.10 | 84.62 |
| core, c9a00b5 | 75.00 | 78.79 | 78.59 | 80.41 | 75.41 |
| mem, f6a87d9 | 133.33 | 126.71 | 155.42 | 141.24 | 128.80 |
| mem, c9a00b5 | 133.33 | 147.99 | 143.33 | 139.04 | 130.94 |
| rx_sclk, worst port, c9a00b5 | 100.00 | 117.43 | 118.16 | 120.18 | 118.08 |
| tx_sclk, worst side, c9a00b5 | 100.00 | 105.85 | 112.65 | 117.37 | 115.29 |
| bridge, c9a00b5 | 60.00 | 101.76 | 95.36 | 103.47 | 97.32 |
| mem_capture, c9a00b5 | 133.33 | 261.92 | 263.85 | 286.86 | 254.58 |

No hold violation was printed on any seed. Seeds 1, 2 and 3 meet every timed clock and hold, against
seeds 2 and 3 before. Seed 4 still misses the mem clock, now on the other chain:

```
mem seed 4  7.64 ns  memory.system_reset (53,15) -> port[2].popped_sync LUT -> port[2].settle LSR (93,52)   6.78 ns routing
mem seed 2  6.98 ns  memory.controller_reset (51,48) -> controller.fetch_left CE (77,4)                     met
mem seed 3  7.19 ns  clocks.mem_pin_reset (86,49) -> pin_inhibit LUT -> sdram_dqm I/O LSR (6,95)            met
```

The mem side of each memory port sits beside its client, so the rest of the unit spans most of the
device, and its single last register cannot be near every load. On seed 2 the placer again put the
controller's last register in the middle of the device, yet the path meets because no logic follows
it. A copy of the last stage for each memory port was not tried. The routing of seed 2 gives 210
clock crossings, all synchronized and within their bounds (`flow/crossings.py build/pnr/seed2`), and
ecppack packs it into a 1,325,343-byte compressed bitstream.

## Host read rate

`memory_worst` gave the host 30.4 MB/s of ring reads against the bridge's 60 MB/s. A trace of
`memory_worst_short` at c9a00b5, with counters added to a scratch copy of the host interface (not
committed), gave over the whole test:

```
[trace] bridge cycles 148479: idle 31295 read_turn 833 read 12427 read_end 833 offer 1778 strobe 50657 check 50656
[trace] bytes written 50656 refused 0; MEMORY_READ sending cycles 95818, buffer empty 262, tx queue full 47604
```

Every byte to the bridge took a strobe and a check cycle, and in half of the cycles in which a
MEM_READ had words to send the transmit queue was full, while the read buffer was empty in 0.3% of
them. The bus state machine confirms each byte before it offers the next, because `bridge_txe_n`
reaches the card a cycle after the edge and a byte offered behind a refused one could be taken out
of order. The interface's timing budget leaves no room to drive `bridge_wr_n` from `bridge_txe_n`
within a cycle, so the card keeps this order and its rate of 30 MB/s. The test's own figure, 43.14
MB/s for the host, covers only three 4 KB blocks and is divided by a window shorter than the reads.
The interface manual derives about 29.7 MB/s for a host that reads the ring in 4 KB blocks. Nothing
in the card was changed for this.

## Client generation check

The controller-level case of the memory unit bench (`tb_generation`) pulses one client's reset for
two cycles after its read has been issued, so the word returns after the reset has ended:

```
plain read: 1 responses, 0 dropped by generation, 0 dropped in reset
reset shorter than the read latency: 0 responses, 1 dropped by generation, 0 dropped in reset
reset longer than the read latency: 0 responses, 0 dropped by generation, 1 dropped in reset
read after the reset: 1 responses, 0 dropped by generation, 0 dropped in reset
```

With the generation compare taken out of a scratch copy of the controller the same case printed
`reset shorter than the read latency: 1 responses` and failed.

## Out of context

`flow/ooc` with `UNITS` set to each unit, a third above its clocks, seeds 1 to 3. The host interface
was run again at 8de1f3b, one seed at a time, after its register request and response went back to
being packed by concatenation. The field-by-field form that c9a00b5 had used for Icarus cost 79 LUT4
and 46 PFUMX in synthesis.

| Unit | Commit | LUT4 | Worst clock, MHz (target) |
|---|---|---|---|
| memory_system | f6a87d9 | 4,082 | mem 186.50 (177.8) |
| memory_system | c9a00b5 | 4,087 | mem 190.15 (177.8) |
| host_interface | f6a87d9 | 1,163 | bridge 116.06 (80.0) |
| host_interface | c9a00b5 | 1,242 | bridge 107.47 (80.0) |
| host_interface | 8de1f3b | 1,163 | bridge 116.06 (80.0) |

The seeds above were routed at c9a00b5, so the whole-device figures include the larger host
interface. The bridge clock had at least 35 MHz in hand on every seed.

## Tests

`JOBS=2 tests/run --ci` at 2ed5a4a passed 61 of 61, and `tests/unit/memory_dev/run_bench.sh` passed its
normal, worst-case and generation runs. The host bench passed 1,514 checks at 2ed5a4a. Neither was
run again after 8de1f3b, which changes only how the host interface packs two structures.
