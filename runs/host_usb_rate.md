# USB transport ring-reading rate

The USB transport read a replayed log ring through a host-only stand-in of the bridge part
(`tests/host/ftdi/usb_rate.py`), on the wall clock, with the reading loop of `serenje.ring` in
overwrite mode. The stand-in takes the libftdi1 calls of the transport in place of the library and
answers them by the rules below. The card behind it is the replay of `tests/host/unit/replay.py`, which
writes records into the ring at a fixed rate of wall time and answers register and MEM_READ packets
from it. A rate is kept up with when no record was overwritten, every record was read and the raw file
matches the replayed records byte for byte.

| Rule of the stand-in | Value | Source |
|---|---|---|
| USB packet to the host | 512 bytes, the first 2 modem status, so 510 data bytes | USB 2.0 high-speed bulk; libftdi1's `ftdi_read_data` strips the status bytes |
| a packet leaves | when 510 bytes are buffered, or at a latency-timer expiry with what is buffered, status bytes only when nothing is | FTDI application note AN232B-04, "Data Throughput, Latency and Handshaking", section "Small Amounts of Data and End of Buffer Conditions" |
| latency timer | runs from the last packet sent, set to 1 ms by the transport (1 to 255 ms, 16 ms by default) | the same note |
| USB rate | at most 40 MB/s, one packet each 12.75 us (assumed) | FTDI's product announcement of the FT232H |
| read transfer | `READ_CHUNK` bytes (4,096, eight packets), ended early by a short packet, and a read ended by a transfer of status bytes only, leftover bytes kept for the next read | libftdi1's `ftdi_read_data` |
| card | 37 bridge cycles a packet, then one byte a cycle at 60 MHz | interface manual, section "USB FIFO bridge" |

Not modelled: the card-to-host buffer's 1,024 bytes holding back the card (the USB side is slower, so
it would only delay bytes that wait for the USB anyway), USB transfer turnaround and microframes,
libusb and the kernel. The stand-in's own work runs in the same process and is included in the
figures.

Command, at commit 8cc35a9 with the transport's wait rule of a2fe401 and this script as committed next:
`SERENJE_RECORDED_RING=build/host-e2e/four_ports-upgrade/ring.bin python3 tests/host/ftdi/usb_rate.py`.
The ring file is that of a `four_ports` run at the same commit (639 of its 640 records, repeated). The
machine had 15 cores and a load average of 17.5 from other jobs at the start.

| Log rate (MB/s) | Result | Records read | Overwritten | USB packets | Short packets |
|---|---|---|---|---|---|
| 22.2 | lost records | 814,679 | 4,706,473 | 109,072 | 1,717 |
| 11.1 | kept up | 2,775,000 | 0 | 88,816 | 2,147 |
| 16.6 | lost records | 2,347,374 | 1,809,554 | 118,454 | 1,851 |
| 13.9 | kept up | 3,468,750 | 0 | 110,104 | 1,701 |
| 15.3 | kept up | 3,815,625 | 0 | 121,208 | 1,897 |
| 16.0 | lost records | 3,107,145 | 857,527 | 120,256 | 1,876 |

The transport keeps up with 15.3 MB/s at best, short of the log's 22.2 MB/s, and the `host-rates`
step of the release flow fails on it. What limits the rate is the reading loop's shape. Each pass
reads REG_LOG_WRITTEN in a call of its own and then up to 16 blocks of 4 KB in a second call, and
at the end of each call the last response's tail waits in the part for one expiry. At 15.3 MB/s the
3,815,625 records make about 930 passes of 4,096 records, and the 1,897 short packets are two a pass,
so expiries take 2 ms of each pass against 1.64 ms for its 64 KB at 40 MB/s.
Even with no host time at all, a pass then takes 3.64 ms, or 18 MB/s. Reaching 22.2 MB/s needs the
stream kept flowing across passes, with the next pass's REG_LOG_WRITTEN read and blocks sent before
the last block of the pass before is read. That is a change of the reading loop and was not made here.

An earlier transport raised a timeout when the wall clock had passed a limit before it read again.
Under this load one REG_READ was given up after 287,126 bridge cycles (4.8 ms) with its bytes most
likely waiting in the stand-in, so the transport now ends a wait only when a read past the limit comes
back empty.

The script exits 1 on this run and fails the step. At 5 MB/s for 0.5 s it kept up and exited 0.

The step's own command, run by hand at 6b003e2 with the other helpers' jobs still running, took 77 s
and failed: the reading loop's replay kept up with 120.0 MB/s, the USB transport lost records at
22.2 MB/s and kept up with 16.6 MB/s at best. The figure moves by about 1 MB/s with the load.
