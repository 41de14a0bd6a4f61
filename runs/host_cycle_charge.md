# Host charged by mem cycles

The arbiter charged every client by the words it moved, and the cycle budget held only for 16-word
host commands. A 1-word host command takes up to 9 mem cycles when it changes row, so short host
packets at the full host rate could spend far more cycles than the budget gave the host, and the log
lost its cap. The controller also changes row in the middle of a command that runs from the last
column of a row into the next one, which the budget did not count at all.

The arbiter now charges the host N + 8 cycles for a command of N words, and N + 16 when the command
crosses a row end, at 22.5 M cycles/s (11,059 per 65,536 mem cycles). This is what 16-word commands
need at the bridge's 60 MB/s, so long packets keep their rate. The fetch and log clients are still
charged by words. The row-end test takes only a 4-bit carry, because a command of at most 16 words
can only cross from the last 16 columns, and the tokens less 8 and less 16 are registered, so the
readiness meets a single compare after the command. The registered copies trail the tokens by a
cycle, and the readiness that the next grant uses is taken three cycles after a grant, when the debit
has landed. Both configurations take the charge, since it changes no register
(specification, section "Host charge").

The budget was derived again from the controller's command counts (N + 2 with the row open, N + 8
with a row change, N + 16 with a row end as well) and each client's worst mix. The log's four-record
commands cross a row end once in 512 words, which adds 0.8 M cycles/s, so the worst case is
22.5 + 30.0 + 75.8 + 3.3 = 131.6 of 133.3 M cycles/s whatever the host sends.

## Memory unit bench

`JOBS=1 tests/unit/memory_dev/run_bench.sh` at 5be267e, and the same bench with the arbiter and
memory system of 79a357d for the column before. Every client runs at its cap with a row change on
nearly every command. The host sends 16-word commands (`worst`), 1-word reads and writes over 32 rows
of the log banks (`host_word`), or 2-word commands that each cross a row end (`host_straddle`). The
bench's host issues commands back to back with up to 8 in flight, which is faster than the bridge can
send 1-word packets. A mem cycle belongs to the client whose command the controller takes or holds in
it, and a refresh owns the cycles from its request until tRFC has passed.

```
case host_word
  load client 4: 199.04 MB/s
  load client 5: 10.00 MB/s
  host 2.500 M commands/s
  cycles log       74.50 M/s
  cycles host      21.69 M/s
  longest command of host     9 cycles (bound 9)
PASS
```

| Case, M cycles/s | fetch (4) | log | host | refresh | idle | log MB/s | host MB/s | host M commands/s |
|---|---|---|---|---|---|---|---|---|
| `worst`, before | 28.35 | 74.52 | 22.59 | 2.02 | 5.85 | 200.16 | 60.16 | 0.94 |
| `worst`, after | 28.41 | 74.51 | 21.97 | 1.94 | 6.50 | 199.68 | 59.52 | 0.93 |
| `host_word`, before | 28.54 | 71.30 | 31.47 | 2.02 | 0.00 | 190.08 | 14.52 | 3.63 |
| `host_word`, after | 28.53 | 74.50 | 21.69 | 2.02 | 6.59 | 199.04 | 10.00 | 2.50 |
| `host_straddle`, before | 28.31 | 59.82 | 43.14 | 2.06 | 0.00 | 159.36 | 19.92 | 2.48 |
| `host_straddle`, after | 28.55 | 74.37 | 21.87 | 1.99 | 6.55 | 199.04 | 10.00 | 1.25 |

Before the fix the log fell to 95 % of its cap with 1-word host commands and to 80 % with 2-word
commands across row ends, and the controller had no idle cycle left. After it the log keeps at least 99.5 % in
every case and the host moves its allowance. The host's measured cycles stay below its
22.5 M charge because some of its commands find their row open. No command took longer than its
bound in any case, the longest host commands being 9, 18 and 32 cycles. `normal` and `generation`
passed as well.

Each new check was seen to fail in a scratch copy. The before column failed `host_word` with
`FAIL client 4 below 97% of its 200.00 MB/s cap` and `FAIL client 5 above its 10.00 MB/s cap by more
than 2%`. With the row-end term left out of the bench's bound, `host_straddle` failed with
`FAIL 158 commands took longer than their bound`. With `spare[c] >= ...` in place of `>` in the
arbiter, `host_word` failed with `FAIL host tokens fell below a debit 92 times` and the host at
12.28 MB/s.

A planted-fault candidate is `localparam int COMMAND_OVERHEAD = 8;` in rtl/memory/memory_arbiter.sv
with `off-by-one`, judged by `tests/unit/memory_dev/run_bench.sh host_word`. `flow/mutants.py run` on
a scratch table holding the committed rows and this one (as row 15) gave `PASS fault 15
(rtl/memory/memory_arbiter.sv, off-by-one) caught by tests/unit/memory_dev/run_bench.sh+host_word`,
with its baseline passing. The charge of 10 cycles gave the host 9.04 MB/s, below 97 % of 10 MB/s.

## Out of context

`UNITS=memory_system OOC_SEEDS=N flow/ooc`, one seed at a time, mem clock target 177.8 MHz.

| Version | TRELLIS_COMB | mem seed 1 | mem seed 2 | mem seed 3 |
|---|---|---|---|---|
| 79a357d, byte charge | 4,043 | 223.56 | 211.06 | 200.08 MHz |
| 9-bit row-end add and charge in the readiness (2e6f81c) | 4,061 | 178.03 | 190.73 | 187.76 MHz |
| 4-bit carry, charge still in the readiness | 4,069 | 189.90 | 164.28 | 171.53 MHz |
| registered token copies (5be267e) | 4,098 | 189.97 | 185.46 | 188.15 MHz |

The second attempt missed on two seeds because synthesis shared the charge's adder with the
readiness compare. The path that now limits seed 2 runs from the host command FIFO through the
response-space compare and the token select into `eligible`, 5.39 ns with 3.34 ns of routing. The
commit message of 5be267e quotes seeds 2 and 3 of the second attempt as figures of the first.

## Top level

`JOBS=2 tests/run smoke host_read_rate bridge_refusal host_write_memory_reset host_write_drain_reset
fetch_memory_reset memory_worst_short storm_four_ports memory_worst` at 5be267e ended with 9 passed
and 0 failed, and the same list with `FIELD_UPGRADE=0 JOBS=1` also ended with 9 passed and 0 failed. `memory_worst` ran at
its full length (`LENGTH` 100). The column before is the release run of f8a3db4, whose RTL is that of
79a357d.

```
[tb_top] MEM_READ blocks: 16 blocks of 4 KB at 59.47 MB/s
[tb_top] all clients 184.9 MB/s against 373 MB/s, host read 67 ring blocks of 4 KB
[tb_top] port 3: 101808 error and 0 trace records made, 14835 in the ring, 86973 dropped, 51.22 MB/s of log
```

| Test | f8a3db4, field upgrade | 5be267e, field upgrade | 5be267e, release 1.0 configuration |
|---|---|---|---|
| `host_read_rate`, 4 KB blocks back to back, with a REG_READ each, with TXE# refusals | 59.47, 58.97, 52.22 MB/s | 59.47, 58.97, 52.24 MB/s | 59.47, 58.97, 52.24 MB/s |
| `memory_worst`, full length | 184.9 of 373 MB/s, host 59.22 MB/s | 184.9 of 373 MB/s (fetch 4 x 14.65, log 67.09, host 59.22), 22.22 M judged completions/s a port, clean ports 0 dropped, 842 s | the same figures, 22.22 M/s a port, 854 s |
| `memory_worst_short` | passed | 186.6 MB/s, 22.08 to 22.10 M/s a port | 186.6 MB/s, 22.08 to 22.10 M/s a port |
| `storm_four_ports` | 49.3 to 50.0 MB/s a port, 206.8 MB/s | 49.3 to 50.0 MB/s a port, 206.8 MB/s | 49.3 to 50.0 MB/s a port, 206.8 MB/s |
| `smoke`, `bridge_refusal`, `host_write_memory_reset`, `host_write_drain_reset`, `fetch_memory_reset` | passed | passed | passed |

The figures at the pins did not move, because no top-level test sends host packets shorter than
16 words, and ring blocks start on a multiple of 1,024 words, so their commands never cross a row end.
The host figure of 75.29 MB/s that `memory_worst_short` prints is not a rate. The test reads
REG_MEM_BYTES after the last ring block has ended but divides by the ports' run, which ends earlier.

`make four-state` passed with 0 unknown outputs after reset, and `make lint` passed.

## Not checked

The whole device was not placed and routed, so the effect of the longer readiness path on the mem
clock of the device and of the golden build (134.55 MHz on seed 2 at f8a3db4) is not known. No
top-level test sends short host packets, and the unit bench's host is not paced like the bridge.
The log's row-end cost of 0.8 M cycles/s was derived and not measured on the log merge, because the
unit bench drives the log port with its own client.
