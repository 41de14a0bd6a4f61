# Global clocks: every primary clock on a routed global

At commit 055b5d7, `make pnr SEED=2` promoted eleven clocks and routed only eight of them. The log
names the globals that were handed out, and core, mem and bridge are missing:

```
Info:     routing clock net $glbnet$osc_clock$TRELLIS_IO_IN using global 0
Info:     routing clock net $glbnet$mem_capture_clock using global 1
...
Info:     routing clock net $glbnet$tx_sclk[0] using global 7
```

Their DCCA outputs had no routing in `routed.json`, yet the timing report passed them at 77.62, 155.42
and 87.93 MHz, because nextpnr gives global nets zero delay. nextpnr-ecp5 0.11.1 allows a clock that
also feeds a DP16KD or a PLL input only globals 0 to 7, and skips it without a message when those are
taken. Ten clocks of the design fed block RAM or a PLL. The four rx_sclk and both tx_sclk clocked the
frame stores and the transmit staging buffers, and mem_capture, which needs no low global, was
served early and took one of them as well.

The fix keeps the port clocks off block RAM and gives the port and capture clocks their own DCCAs in
the RTL. The frame store and the staging buffer are now LUT RAM, which leaves core, mem, bridge and osc
as the only clocks that need a low global. nextpnr serves the DCCAs that it inserts before those of
the netlist, so these four take globals 0 to 3 and the seven others follow on 4 to 10.
`flow/timing_report.py` now fails a run when a DCCA output is unrouted or the log has fewer
"routing clock net" lines than the netlist has DCCAs. On the run of 055b5d7 it prints:

```
  problem: global clock net $glbnet$core_clock of DCCA $gbuf$core_clock has no routing
  problem: 8 'routing clock net' lines for 11 DCCAs
```

`make seeds` at commit c3c4672 placed seeds 2, 1, 3 and 4 side by side, each with the static placer,
router2 and the quadrant floorplan. The summary is from `flow/timing_report.py --summary` of commit
b4c3a0a. Every global net was routed on every seed, with the same global for each clock.

| Clock | Target MHz | 055b5d7 seed 2 | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| core | 75.00 | 77.62, unrouted | 79.39 | 77.89 | 84.20 | 75.27 |
| mem | 133.33 | 155.42, unrouted | 150.13 | 112.04 | 118.58 | 138.87 |
| bridge | 60.00 | 87.93, unrouted | 87.95 | 83.83 | 79.15 | 83.97 |
| mem_capture | 133.33 | 283.85 | 304.69 | 258.60 | 285.47 | 271.08 |
| rx_sclk, worst port | 100.00 | 118.27 | 113.92 | 111.87 | 108.77 | 114.72 |
| tx_sclk, worst side | 100.00 | 104.90 | 115.59 | 110.07 | 111.41 | 116.23 |
| osc | 25.00 | 304.32 | 335.57 | 297.53 | 274.88 | 343.88 |

No hold violation was printed on any seed. Seeds 2 and 4 meet every timed clock, so the summary
passes. Seeds 1 and 3 miss mem. nextpnr ends both with an error, and the worst path is the fan-out of
the memory reset across the device:

```
Info:   clk-to-q  0.40  0.40 Source core.memory.unit_reset_TRELLIS_FF_Q.Q
Info:    routing  6.93  7.32 Net core.memory.unit_reset (58,59) -> (83,5)
Info: 0.86 ns logic, 7.57 ns routing
```

The port memories in LUT RAM raise the placed TRELLIS_COMB on seed 2 from 53,031 to 56,668 and
TRELLIS_RAMW from 638 to 1,054, and lower DP16KD from 91 to 83.

`JOBS=1 tests/run smoke reset_port reset_transmit` passed 3 of 3 with the new RTL, and
`tests/unit/clock_reset/run` passed in Verilator and Icarus. `flow/crossings.py` on seed 2 found the
same 210 crossings as before (24 of them RAM), none unsynchronized and none over its bound.

Out of context, nextpnr aborted in router1 on the link unit, whose DCCA now took its input from a
unit port. Commit 0a03a09 exposes the DCCA as ports, as was already done for CLKDIVF, and moves the
receive clock target to its output. `UNITS=lvds_port OOC_SEEDS=2 flow/ooc` then met every clock
(tx_sclk 138.31 MHz against 133.3). `tests/unit/link/ooc`, which sets the same targets a third above
use, gives tx_sclk on seeds 1 to 4:

| tx_sclk, MHz, target 133.3 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 055b5d7 | 151.95 | 147.86 | 144.07 | 144.72 |
| 0a03a09 | 139.88 | 133.14 | 146.03 | 138.89 |

Seed 2 misses by 0.02 ns, so that script fails. Its worst path is the framer's control logic
(`body_left` to `open_messages`, 1.85 ns logic and 5.66 ns routing), not the staging read.

`JOBS=5 tests/run --ci` at commit 184d508 passed 61 of 61. The other out-of-context units, the
full-length tests and the bitstream were not run on these commits. The check does
not trace each load of a global net back to its global, so a net that is routed to only part of its
loads would still pass it.
