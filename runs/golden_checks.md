# Golden image checks and the falling-edge bridge registers

The golden image ships in the flash and is its own synthesis and routing, but `make crossings` and
`make io-budget` read only `build/pnr/seed$(SEED)`, the routing of the field upgrade, and
`make netlist-smoke` and `make four-state` used only the upgrade's netlist and parameters. Nothing in
the release judged the crossings, the interface budgets, the netlist smoke test or the four-state run
on the golden build. The budget also checked the register cone of the falling-edge `txe_falling`
register alone, so the paths from `data_falling` to `data_sampled` and from `rxf_falling` to
`rxf_sampled` had no check against the low time of the bridge clock.

The targets `golden-crossings`, `golden-io-budget`, `golden-netlist-smoke` and `golden-four-state` run
the upgrade's targets with `BUILD=build/golden GOLDEN=1 FIELD_UPGRADE=0 SEED=$(GOLDEN_SEED)`, as
`golden-pnr` does. flow/crossings.py and flow/io_budget.py needed no change for the golden routing,
because its cells, clocks, pins and synchronizers carry the same names. flow/netlist_smoke takes the
netlist and folder that the target gives it. flow/four_state elaborated the default parameters
(`GOLDEN=0`, `FIELD_UPGRADE=1`) whatever the target, and now takes both from the environment as
synthesis does. Its testbench reads REG_VERSION and REG_BOOT and fails unless bit 0 of each matches
the configuration, so a run can no longer pass on the wrong image. The budget now walks the cone of
each of the ten falling-edge registers and prints a margin for each. A register that is missing from
the routing, is not the input register of its pin, samples on the rising edge or reaches no register
fails the budget, and so does an end without a routed arrival.

flow/release runs the golden crossings and budget after the upgrade's, about 100 s before the flash
image, the host set and the upgrade's netlist smoke test, none of which ends the run. The golden netlist
smoke test starts beside coverage when test-full ends, on the four or so cores that coverage and
release1-full leave, and the golden four-state run follows coverage. Both then end while release1-full,
the last step of release 2.3, still runs. With a stand-in for make that slept a fiftieth of each step's
release 2.3 time, the order held: golden-netlist-smoke ended at 6,850 s, golden-four-state at 8,000 s and
release1-full at 8,650 s in release 2.3's seconds, and the script ended `40 passed, 0 failed`.

## Figures on seed 2 of both images

`make pnr` and `make golden-pnr` on a6c3874 ran side by side in about 19 minutes each, synthesis
included, with other work on the machine. Both give the clocks of release 2.3 (core 86.45 and 85.99,
mem 151.75 and 165.34, bridge 93.43 and 94.67 MHz) and no hold violation.

```
crossings: 216 (RAM 23, gray 48, handshake 50, held bus 25, level 14, pulse 2, reset 54)
over bound: 0
unsynchronized: 0
  data_falling[4], latest of 1 ends at 1.83 ns               margin   5.251 ns  ok  (core.host.data_sampled_TRELLIS_FF_Q_3.M)
  rxf_falling, latest of 1 ends at 1.51 ns                   margin   5.573 ns  ok  (core.host.rxf_sampled_TRELLIS_FF_Q.M)
  txe_falling, latest of 28 ends at 3.78 ns                  margin   3.304 ns  ok  (core.host.ahead[0]_TRELLIS_FF_Q_1.CE)
36 margins checked, 0 negative
```

| Check | Field upgrade before | Field upgrade after | Golden before | Golden after |
|---|---|---|---|---|
| crossings, unsynchronized, over bound | 216, 0, 0 | 216, 0, 0 | not run | 216, 0, 0 |
| arrival closest to its bound | 3.38 of 10 ns | 3.38 of 10 ns | not run | 3.08 of 7.5 ns |
| interface margins, negative | 27, 0 | 36, 0 | not run | 36, 0 |
| `data_falling` within the low time, worst of eight | not checked | 5.39 ns | not run | 5.25 ns |
| `rxf_falling` within the low time | not checked | 5.73 ns | not run | 5.57 ns |
| `txe_falling` within the low time | 3.28 ns | 3.28 ns | not run | 3.30 ns |
| netlist smoke | passed in release 2.3 | not run again | not run | passes, bench 430 s, smoke 157 s |
| four-state | passed in release 2.3 | passes | not run | passes |

Both images list the same 216 crossing instances with the same clocks. The LVDS, SDRAM and bridge
I/O margins are equal in the two images, and only the falling-edge paths and the flash differ
(`flash_miso` setup 1.48 ns in the upgrade and 0.87 ns in the golden build). The golden four-state run
read REG_VERSION `00010300` and REG_BOOT `00000001` in 228 s, and the upgrade's run read `00020301`
and `00000000` in 225 s.

## Checks seen to fail

Each planted input was a copy of a routing or netlist in a scratch folder, with the unchanged file
linked. The two make targets were run with the golden `report.json` swapped for the planted one and
then put back.

| Plant | Output |
|---|---|
| golden `report.json` with the arrival at `data_sampled_TRELLIS_FF_Q_4.M` set to 7.5 ns, `make golden-io-budget` | `data_falling[5], latest of 1 ends at 7.50 ns margin -0.416 ns NEGATIVE`, `36 margins checked, 1 negative`; the script of a6c3874 passes it with 27 margins |
| net `core.host.rxf_falling` renamed in the upgrade's `routed.json` | `io_budget: no net core.host.rxf_falling in the routing`; the script of a6c3874 passes it |
| end `core.host.rxf_sampled_TRELLIS_FF_Q` renamed in the upgrade's `report.json` | `io_budget: no routed arrival at core.host.rxf_sampled_TRELLIS_FF_Q.M in report.json`; the script of a6c3874 passes it |
| `CLKIMUX` of the `bridge_txe_n` I/O cell set to `CLK` | `io_budget: core.host.txe_falling does not sample on the falling edge` |
| golden `report.json` with the arrival at `request_fifo.write_pointer_sync.meta` set to 14 ns, `make golden-crossings` | `OVER` on that row, `over bound: 1`, `result: FAIL` |
| flow/four_state without its `-G` settings, run with `GOLDEN=1 FIELD_UPGRADE=0` | `ERROR REG_VERSION 00020301 and REG_BOOT 00000000 are not those of GOLDEN=1 FIELD_UPGRADE=0`, `FAIL four_state` |
| golden netlist with the D input of `rxf_falling` tied to 1, flow/netlist_smoke | `ERROR no identifier from the card (ffffffff)`, `0 passed, 1 failed` |

## Not run or not checked

The full `make release` was not run, and its new order was seen only with the stand-in for make. The
upgrade's netlist smoke test was not run again, since its netlist and script are unchanged. The
crossings and budgets were run on the committed seed of each image and not on the other three. The
netlist smoke test does not itself check which configuration its netlist holds. The golden netlist was
told apart by hand, by its statistics cells under `stats.latency_only` where the upgrade has
`stats.binned`. The bridge input setup at the falling edge is still taken at half the period and not
at the shortest high time, which the interface manual puts at about 0.7 ns of setup.
