# Core clock after the field upgrade: register file and log merge

With the histogram merged (b888d73), `make seeds` met every clock on seed 4 only. Seeds 1, 2 and 3
missed the 75 MHz core clock at 72.18, 72.50 and 71.15 MHz. Two of the three worst paths were in the
register file and the log merge, both with most of their delay in routing:

```
seed 1  13.85 ns  registers.address -> write decode (routing 2.90, 2.59, 2.37 ns) -> registers.script_base CE
seed 2  13.79 ns  merge.unread -> unread compare (carry chain) -> mark_take -> merge.issue_count
seed 3  14.06 ns  port[0].judge.source_c -> port[0].judge.held_base_d
```

## Register file (eee5b83)

In DECODE the register file decoded the address, compared the offset, tested whether the port was
idle (a mux of `running_sample` and `outstanding_sample` by port) and drove the enables of every
setting, all in one cycle. The histogram's per-port registers made this decode wider. Each write now
has its own strobe (`set_script_base`, `set_timeout` and so on), registered in DECODE with the idle
test made per port, and the write lands in SELECT. The access still answers in RESPOND, so no register
behaves differently. An earlier version of the same idea grew the unit by 500 TRELLIS_COMB (run record
"Third place and route"). This one grows it by 20 out of context. Yosys gave between 3,151 and 3,483
LUT4 for small rearrangements of the same code, so the mapping of the read multiplexers moves the
count more than the strobes do.

## Log merge (efc4f92)

The merge compared the registered unread count with the ring's limits (`ring_full`, `ring_reserve`,
`batch_room`, `near_full`) in the cycle of the take decision, so a carry chain sat in front of
`mark_take`, `overrun_take` and the `issue_count` mux. The compares are now made on the next count
(`issue_count - read_count`) and registered beside it, so they hold the same value in every cycle as
before. The limits change at a power-on reset or a log clear, and for one cycle after either the
compares still hold the old limits. `limits_settling` keeps the merge from taking anything in that
cycle. A log clear already blocked it.

## Results

Out of context (`flow/ooc`, 100 MHz target, seeds 1, 2 and 3):

| Unit | Before, MHz | After, MHz | TRELLIS_COMB before, after |
|---|---|---|---|
| register_file | 155.64, 164.64, 160.13 | 163.77, 173.34, 167.20 | 3,413, 3,433 |
| log_merge (efc4f92) | 121.15, 119.86, 120.88 | 120.71, 114.97, 125.75 | 1,958, 2,049 |

Out of context the register file's write path was never its worst, and the merge's worst path only
moved to the batch check on `issue_count`. The out-of-context figures say little about these two
paths, which are long because of the distance between the units in the device.

`make seeds` at efc4f92, with static placer, router2 and the quadrant floorplan, four seeds side by
side. Synthesis took 3 minutes, and placement and routing 13 minutes per seed. The "before" columns are the reports of
b888d73. The only RTL difference between b888d73 and this branch's base, apart from the two fixes, is
the SDRAM controller's handling of a failed calibration.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 75.00 | 72.18 / 70.53 | 72.50 / 75.53 | 71.15 / 78.52 | 80.17 / 80.89 |
| mem | 133.33 | 136.71 / 139.24 | 148.68 / 144.82 | 135.91 / 135.83 | 153.49 / 160.64 |
| rx_sclk, worst port | 100.00 | 133.89 / 133.35 | 132.43 / 133.46 | 119.63 / 127.49 | 125.00 / 127.60 |
| tx_sclk, worst side | 100.00 | 111.89 / 125.25 | 114.03 / 123.73 | 117.32 / 123.96 | 127.49 / 121.43 |
| bridge | 60.00 | 104.32 / 97.82 | 106.24 / 100.23 | 108.34 / 97.17 | 107.18 / 109.55 |

Each cell gives b888d73 / efc4f92 in MHz. Seeds 2, 3 and 4 met every timed clock with no hold
violation, and every global clock was routed on all four seeds. The device used 63,855 TRELLIS_COMB,
42,015 flip-flops and 99 DP16KD, against 63,728, 41,978 and 99 at b888d73. The worst core paths were:

```
seed 1  14.18 ns  port[3].log.fifo.read_valid -> merge take decision -> merge.log_overrun   12.18 ns routing
seed 2  13.24 ns  port[2].log.sample_mask -> port[2].log.fifo.bank[1].storage DIB7         11.64 ns routing
seed 3  12.74 ns  port[2].log.offer -> merge take decision -> merge.log_overrun             10.74 ns routing
seed 4  12.36 ns  port[2].stats.binned.capture_row -> port[2].stats.binned.stored          10.69 ns routing
```

Neither of the two paths above was among the worst on any seed. The scoreboard path of seed 3 did not
appear either, although the scoreboard was not changed. Seed 1 is now limited by the merge itself,
from a builder's `record_valid` through the round-robin choice and the take decision to the 32-bit
`log_overrun` and read count muxes.

## Overwrite count a cycle late (99b3685)

The take now registers only how many unread records it overwrites (`overwritten`, three bits), and
the read count and REG_LOG_OVERRUN move on in the next cycle. The compares on the unread count follow
a cycle after that, which is well within the five cycles between two decisions. A REG_LOG_READ write
in the same cycle still wins, as before. Out of context the merge reached 126.89, 121.33 and
127.10 MHz with 1,922 TRELLIS_COMB, and the LUT levels from `turn` to `log_overrun` fell from 10 to 5.
The log unit bench passed, and its `overwrite` test failed when the delayed REG_LOG_OVERRUN update was
planted one short.

## Tests

| Run | Commit | Result |
|---|---|---|
| `make lint`, and lint of the release 1.0 configuration | 99b3685 | clean |
| log unit bench (`make -C tests/unit/log_dev sim`) | 99b3685 | 14 of 14 passed |
| `JOBS=3 tests/run --ci` | efc4f92 | 103 passed, 0 failed |
| `JOBS=3 tests/run --ci` | 99b3685 | 103 passed, 0 failed |
| `FIELD_UPGRADE=0 tests/run` of smoke, histogram_release1, log_ring_overrun, register_core_reset and ring_wrap_overwrite | 99b3685 | 5 passed, 0 failed |

## Not checked

99b3685 was not placed on the whole device, so its effect on seed 1 is not known. Neither the
crossing table, the I/O budgets nor the release 1.0 configuration were placed or routed at efc4f92,
and no bitstream was packed.

## Merged design

99b3685 was not merged. The merged design at 561e89b (this register file and merge, the scoreboard's
bypass select of 637d9cb and the stop fix of the bus engine) missed on three seeds in three other
places, each a long route into a register or block RAM:

```
seed 1 core  73.94 ... 74.54 MHz  port 0 log builder: sample_mask -> phase compare -> record select -> fifo block RAM (5.59 ns route)
seed 2 core  71.93 MHz            port 2 link control state -> engine link_up -> issue_fire -> judge live count -> offer_valid
seed 4 mem  123.37 MHz            memory system_reset -> byte count synchronizer of client 0 (5.57 ns route)
```

e0db1a5 registers the trace phase compares a cycle early on the next count, holds link_up in a flop
set from the conditions that enter and leave UP (the same value as `state == UP` in every cycle), and
gives the byte counters a kept reset copy of their own, loaded from the same relay as the unit's
reset. `make seeds` at e0db1a5 then met every timed clock and hold on seeds 2, 3 and 4 and missed on
seed 1 by 1.4 %, in the merge's own take path (`issue_count` to `issue_count`, 13.52 ns of which
11.65 ns is routing), the path that 99b3685 shortens.

| Seed | core 561e89b | core e0db1a5 | mem 561e89b | mem e0db1a5 |
|---|---|---|---|---|
| 1 | 74.54 | 73.94, missed | 147.58 | 136.28 |
| 2 (committed) | 71.93 | 79.08 | 144.91 | 154.73 |
| 3 | 78.98 | 82.05 | 143.10 | 163.29 |
| 4 | 79.29 | 77.83 | 123.37 | 144.49 |

`tests/run --ci` passed 104 of 104 at e0db1a5, the link unit bench and the log unit bench (14 of 14)
passed, and the figures of the release run are in the release record.
