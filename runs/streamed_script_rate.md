# Streamed-script rate

`memory_worst_short` runs 4-byte reads on all four ports from scripts written out in full in SDRAM,
48 reads a descriptor, while the host reads the log ring through the bridge and every read of port 3
returns a corrupted word. At commit 0f5aa41 it gave 10.62 M judged completions/s a port against 20 M.

To find where the time went, the bus engine of port 0 was traced in the bench at commit fd04a2f. The
trace printed the round trip of each fetch command, how far the fetch was ahead of the executor, and
the cycles that the executor spent waiting for a descriptor. The prints were not committed.

```
TRACE t=438793333 fetch lat 32 idx 0 exec 0 ahead 0
TRACE t=439220000 fetch lat 30 idx 1 exec 0 ahead 1
TRACE t=441060000 fetch lat 66 idx 4 exec 0 ahead 4
TRACE t=453780000 fetch lat 158 idx 10 exec 1 ahead 9
TRACE t=455406667 decode exec 2 wait 37 run 1219 issue_stall 12 space 1 offer 1 out 59
TRACE t=455913333 fetch lat 158 idx 11 exec 2 ahead 9
```

Neither the engine nor the memory was the limit. The arbiter passed the first four fetches at once
from the tokens saved while the port was idle, and from then on the fetch finished one descriptor every
2.135 us on average (14.99 MB/s, at its cap), with round trips of 144 to 171 core cycles that were
mostly the wait for tokens. The executor decoded one descriptor every 2.155 us, which is 22.28 M
requests/s, the line rate. The fetch stayed 8 to 10 descriptors ahead, and apart from 35 cycles for
the first descriptor the executor waited only in the single cycle of its WAIT state. The issue
register waited only for the request sender, which the link paces. Reads never wait in the hazard
filter, so the filter cost nothing, and the log's four-record commands did not delay the fetch past its
cap. The first descriptor took 1,082 cycles because no request is checked while the filter clears its
1,024 slots after a start.

The 63 descriptors took 148 us from the first decode to the last. The bench took the rate from the
start write to the status poll that saw the ports idle, and that poll waited behind the host's 4 KB
ring reads. Commit 76a0362 takes each port's rate from its first to its last completion instead. No
RTL was changed. The specification now derives the fetch rate, its round trip and the filter's clearing
time (sections "Descriptor fetch" and "Hazards").

| Run | Commit | Judged completions/s a port | Fetch a port | All clients |
|---|---|---|---|---|
| memory_worst_short | 0f5aa41 | 10.62 M | 7.19 MB/s | 197.0 MB/s |
| memory_worst_short | fd04a2f | 22.08 to 22.10 M | 7.19 MB/s | 197.0 MB/s |
| memory_worst | fd04a2f | 22.22 M | 14.38 MB/s | 283.8 MB/s |

The full-length run, 2,121 descriptors and 101,808 reads a port, passed as well.

```
[tb_top] fetch 0: 14.38 MB/s
[tb_top] log: 195.89 MB/s
[tb_top] all clients 283.8 MB/s against 373 MB/s, host read 35 ring blocks of 4 KB
[tb_top] port 0: 22.22 M judged completions/s from its first to its last completion
[tb_top] port 3: 101808 error and 0 trace records made, 53024 in the ring, 48784 dropped, 179.71 MB/s of log
PASS memory_worst
```

The MB/s figures divide the bytes counted between two register reads by the time from the start write
to the idle poll, so they understate the rates during traffic. In the trace the fetch ran at
14.99 MB/s.

The scripts replayed from the on-chip window kept their rates on the same tree. Both runs used
`LENGTH=100`, 101,000 reads a port, and memory_budget moved 22.3 MB/s on all clients together.

| Run | Commit | Judged completions/s a port |
|---|---|---|
| full_rate_reads | fd04a2f | 22.11 M |
| memory_budget | fd04a2f | 22.11 M |

The worst round trip of a fetch with every client at its cap was derived, not measured. The crossing
time in that derivation comes from the first three fetches of the trace (30 to 33 core cycles), when the
memory was idle.
