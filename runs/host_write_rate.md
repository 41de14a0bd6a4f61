# Host write rate

The card wrote to the bridge at one byte every two cycles. The bus state machine confirmed each byte
before it offered the next, because it read `bridge_txe_n` from the rising-edge copy of the input
register, a cycle after the edge that took or refused the byte. By then the byte after it was already
on the pins, and a refusal of one cycle would have let that byte through first. `memory_worst` of the
release run gave the host 30.39 MB/s of ring reads, and the interface manual estimated 29.7 MB/s for
4 KB blocks.

The falling-edge input register of `bridge_txe_n` already holds, half a period ahead, the value that
the bridge applies at the next rising edge. The write side now decides at that edge. A byte that was
taken is replaced by the next one, and a refused byte stays on the pins with `bridge_wr_n` low until
it is taken. Two fabric registers hold the bytes ahead of the pins, so the transmit queue's counters
stay off the half-cycle path. The output registers remain in their I/O cells, and the inputs are still
taken on the falling edge. nextpnr times every I/O register as clocked on the rising edge, so it gives
this path a whole period. `flow/io_budget.py` now follows the cone of LUTs from the `bridge_txe_n`
register to every register input it reaches, and checks nextpnr's latest arrival there against the
low time at an assumed 55 % duty.

The bridge model refuses bytes at random, in runs of a set length (`refuse_percent`, `refuse_min`
and `refuse_max` of the bridge host, or the plusargs of the same names with a `bridge_` prefix).

## Runs

`tests/run host_read_rate` at 83dd23c, 16 blocks of 1,024 words from the log ring, every word
compared with what was written:

```
[tb_top] MEM_READ blocks: 16 blocks of 4 KB at 59.47 MB/s
[tb_top] REG_READ and MEM_READ blocks: 16 blocks of 4 KB at 58.97 MB/s
[tb_top] MEM_READ blocks with TXE# refusals: 16 blocks of 4 KB at 52.22 MB/s
[tb_top] 9188 bytes refused
```

| Figure | 34d7fe5 (release) | 83dd23c |
|---|---|---|
| bridge cycles per byte written | 2 | 1 |
| 4 KB ring blocks back to back | about 29.7 MB/s (estimate) | 59.47 MB/s |
| the same with a REG_READ of REG_LOG_POINTER per block | | 58.97 MB/s |
| the same with TXE# refusing runs of 1 to 12 cycles | | 52.22 MB/s |

The block rate is 99 % of the bridge's 60 MB/s. The rest is about 37 cycles a block for the request
bytes, the turn of the bus from reading to writing, the first word through both crossings and the
response code.

The test was seen to fail. In a scratch copy whose write side decided from a rising-edge copy of the
`bridge_txe_n` register, a cycle late, the two phases without refusals passed at full rate and the
phase with refusals failed with `block 8 not read` and `14336 words read, 16384 expected`.

The budget check was tried on a small routed design only: a falling-edge I/O register on the
`bridge_txe_n` pin feeding two I/O output registers and three fabric registers, placed on the bridge's
pins of the LFE5U-85F. It found six register inputs in the cone and a margin of 5.11 ns, and with every
arrival moved 6 ns later it reported `-0.894 ns NEGATIVE`.

`JOBS=2 tests/run --ci` at 83dd23c ended with 83 passed and 3 failed: the two listed misses and
`log_clear_mid_traffic`, which passes on the same seed at bcda41d.

```
[tb_top] port 2: 1022 made, 792 in the ring, 231 dropped, 52 made around the clear
[tb_top] 1829424369 ERROR port 2: 1022 made, 792 in the ring and 231 dropped, with 52 made around the clear
```

The bench counts records made from its own statistics clear, one bridge request ahead of the card's,
and one record of port 2 was counted by the card but not by the bench. The faster replies move the
test's register traffic, and this was not traced further.

`LENGTH=10 tests/run memory_worst` at 83dd23c passed with 186.8 of 373 MB/s for all SDRAM clients
(fetch 4 x 13.06, log 69.65, host 64.87) and 22.18 to 22.19 M judged completions/s on every port.
The host figure is above the bridge's 60 MB/s because the test divides the bytes of its nine blocks by
a window shorter than the reads.

## Not run

No synthesis, place and route or `make io-budget` has been run on the changed design, so the bridge
clock's frequency and the margin of the `bridge_txe_n` turn are not known. The duty cycle of the
bridge clock is assumed. `memory_worst` was not run at its full length. The
host unit bench in tests/unit/host_dev, whose bridge model also refuses single cycles, was not run.
