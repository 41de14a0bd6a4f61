# USB transport against the simulated card

The socket of the simulated card appended every host byte to an unlimited buffer and moved every card
byte to a second one, so a USB transport whose window of request bytes exceeded the bridge part's
buffers could not fail a test. The bridge model's buffers now hold 1,024 bytes each, socket protocol 2
enforces them, and the USB transport runs against the bench through the libftdi1 stand-in
(`tests/host/ftdi/standin.c`). Both transports keep 1,024 request bytes in flight at most.

The new test `bridge_buffers` sends a 1,024-word MEM_READ, a REG_READ and a 1,024-word MEM_WRITE in
one call. To show that the test catches a window beyond the buffers, a throwaway copy of `host/` in
/tmp had `window_bytes = 8192` added to `UsbTransport`, and the test was run through it with
`SERENJE_PYTHONPATH=/tmp/usb_plant/host JOBS=2 tests/host/run bridge_buffers@usb` at commit 8cc35a9.
The packet layer then sent all 4,115 request bytes at once. The card stalled on its full card-to-host
buffer, the stand-in's write found no byte taken for 65,536 bridge cycles and failed as libftdi1 does.

```
FAIL bridge_buffers@usb upgrade (69 s, host-to-card buffer full for 69505 bridge cycles)
    TransportError: USB bridge: write failed (-1: usb bulk write failed)
        [tb_top] 1394394876 ERROR the session ended without a judge command
[host_driven] 40 packets sent, 38 answered, 0 log reads, 0 cut by a memory reset, 83657 bridge cycles
```

| Run (`tests/host/run`, JOBS=2) | Window | Result | Host-to-card buffer full |
|---|---|---|---|
| `bridge_buffers` upgrade, release1 (socket) | 1,024 | pass, pass | 7,874 cycles |
| `bridge_buffers@usb` upgrade, release1 | 1,024 | pass, pass | 7,874 cycles |
| `bridge_buffers@usb` upgrade, release1 | 8,192, planted | fail, fail | 69,505 cycles |
| `error_codes@usb` upgrade, release1 | 1,024 | pass, pass | 3,100 cycles |
| `flash_refusals@usb` upgrade, release1 | 1,024 | pass, pass | 0 |
| `four_ports@usb` upgrade, release1 | 1,024 | pass, pass | 0 |

The 14 runs of `tests/host/run --ci` passed on socket protocol 2 before the stand-in was added
(commit 1ae5cae). The runs above are at 8cc35a9. The stand-in's symbol check was seen to fail on a
copy of the transport that calls `ftdi_usb_purge_buffers` in place of `ftdi_tcioflush`.

The first `four_ports@usb` runs failed at the bench's limit of 3,000 us. Each script that `load`
writes is read back by a MEM_READ that ends its call, and the packet layer then waits one latency-timer
expiry (1 ms, 60,000 bridge cycles) for a trailing 0xEE 0x04, four times a run. The harness now gives
every USB session 8 ms more, and the wait goes once the packet layer follows every MEM_READ with a
REG_READ. The planted window does not fail the other USB tests, because none of them has more than
1,024 request bytes behind an unread response, so `bridge_buffers@usb` is in CI.

The bridge model's card-to-host buffer grew from 64 to 1,024 bytes for every top-level test. `smoke`,
`host_read_rate` and the seven tests of the `stop_bridge` list passed on the host bench of 6b003e2
(`tests/run --reuse`, 9 passed, 0 failed), and `host_read_rate` gave 59.47, 58.97 and 52.24 MB/s as
before. The rest of `tests/run --ci` was not run on the changed model.

Not run: any board, the real libftdi1, libusb or the kernel's USB stack. The bench stand-in delivers
card bytes as soon as a read is pending and does not cut them into USB packets.

The whole USB set of `tests/host/run --full` then ran with JOBS=2, the first five below at 8cc35a9 and
the last three on the same transport before the harness gave USB sessions 8 ms more.

| Test through the USB transport | upgrade | release1 |
|---|---|---|
| `four_ports@usb` | pass, 331 s | pass, 344 s |
| `ring_overwrite@usb` | pass, 193 s | pass, 193 s |
| `ring_core_reset@usb` | pass, 210 s | pass, 214 s |
| `memory_reset_inside@usb` | pass, 306 s | pass, 295 s |
| `statistics@usb` | pass, 357 s | pass, 299 s |
| `error_codes@usb` | pass, 210 s | pass, 218 s |
| `flash_refusals@usb` | pass, 4 s | pass, 4 s |
| `bridge_buffers@usb` | pass, 76 s | pass, 75 s |

After the transport's wait rule changed in a2fe401, `bridge_buffers@usb`, `error_codes@usb`,
`flash_refusals@usb` and `four_ports@usb` passed again in both configurations (119 passed, 0 failed,
unit tests included, in 9 min 14 s with JOBS=2). At 6b003e2, `tests/host/run --ci` with JOBS=2 gave
128 passed, 0 failed in 8 min 53 s: 110 unit tests, the stand-in check and 17 end-to-end runs, of which
`bridge_buffers`, `bridge_buffers@usb` and `flash_refusals@usb` are new and take about 105 s together.
