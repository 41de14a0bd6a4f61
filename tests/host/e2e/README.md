# Host end-to-end tests

The host program is tested against the simulated card, which is the top-level testbench in its
host-driven mode. The bench listens on a Unix stream socket (`tests/top/host_socket.c`, a DPI-C extension
of the bridge model) and takes one client at a time. Every host packet comes from the socket and none from
the bench's own tasks. The SoC models, fault injection, the card monitor and the exact reference model run as
in every other top-level test. The simulation is frozen except while the bench serves a W request, so a
verdict depends only on what the program sends, never on the speed of the machine.

Each test is one Python file in this folder. It starts the bench, runs the `serenje` command against it as
a lab would (`PYTHONPATH=host python3 -m serenje --socket PATH ...`), and then asks the bench to judge the
program's files. The shared helpers are in `card.py`.

## Socket protocol

This is version 2 of the protocol. Integers are little-endian. A bridge cycle is one rising edge of the
bridge model's clock while it runs, counted from 0 at the start of the simulation. The bridge model's
host-to-card and card-to-host buffers hold 1,024 bytes each (interface manual, section "Buffers and USB
packets"), and the socket keeps to them as the part does.

| Message | Direction | Fields | Meaning |
|---|---|---|---|
| `H` (0x48) | bench to client | u32 version, u64 bridge cycles | sent on accept |
| `B` (0x42) | bench to client | none | sent to a client that connects while another is connected, which is then closed |
| `D` (0x44) | client to bench | u64 max_cycles, u32 n, n bytes | write, answered by T |
| `T` (0x54) | bench to client | u64 bridge cycles, u32 taken | the first `taken` bytes of the write are in the host-to-card buffer, the rest were dropped |
| `W` (0x57) | client to bench | u64 max_cycles, u32 want | read, answered by R |
| `R` (0x52) | bench to client | u64 bridge cycles, u32 n, n bytes | the card bytes that left the card-to-host buffer during the read |
| `P` (0x50) | client to bench | none | purge, answered by P |
| `P` (0x50) | bench to client | u64 bridge cycles | both buffers are empty |
| `C` (0x43) | client to bench | u32 n, n bytes of ASCII | control command of the test harness, answered by K |
| `K` (0x4B) | bench to client | u32 n, n bytes of ASCII | answer to C |

A write takes the bytes that fit at once, and then runs bench time while the host-to-card buffer is full,
taking bytes as the card makes room, until all are taken or none has been for `max_cycles`. Card bytes
stay in the card-to-host buffer meanwhile, because no read is pending, so a client that writes too far
ahead of its reads sees a write come back short. A read moves card bytes at each falling edge of the
bridge clock, after the bridge model has taken them, until `want` bytes have moved or `max_cycles` have
passed. A read for 0 bytes runs its whole time and moves none, and a read for 0xFFFFFFFF bytes moves
every byte that comes. With `max_cycles` 0 the bench answers at once. `bridge_txe_n` is high while the
card-to-host buffer holds 1,024 bytes. When a client closes, the bench waits, frozen, for the next one,
and bytes left in the card-to-host buffer are kept for it. The bridge model's refusals and stalls apply
as in every other test.

The bench counts the bridge cycles at which the host-to-card buffer was full, prints them when a client
closes and at the end, and `card.py` adds them to the test's PASS or FAIL line.

## USB transport through the stand-in

A test listed with `@usb` after its name runs the same file with the `serenje` commands given `--usb`
in place of `--socket`, and `Session.card()` opens the package's `UsbTransport`. The transport then
loads `libftdi1-standin.so`, built by `tests/host/run` from `tests/host/ftdi/standin.c`, in place of
libftdi1 (`SERENJE_FTDI_LIBRARY`), and the stand-in connects to the bench at `SERENJE_SOCKET`. Its
files are kept in `build/host-e2e/TEST-CONFIGURATION-usb/`.

## Running

`tests/host/run [--ci|--full] [NAME...]` builds the bench of each configuration that the chosen tests
need through `tests/run --build`, in folders of its own so that it can run beside `tests/run`, then runs
the tests side by side (`JOBS` at a time) and ends with `N passed, N failed`. `--ci` runs the `ci` set (also the default), `--full` both sets, and names select
listed tests in every configuration they are listed for. A bench is rebuilt only when what it reads has
changed. A test that cannot run (no bench, no test file, a command that hangs past its wall limit) fails.

| Variable | Effect |
|---|---|
| `JOBS` | tests run side by side, each a simulator and the program (all cores by default) |
| `SERENJE_PYTHONPATH` | where the `serenje` package is taken from (`host` by default) |
| `HOST_BENCH_UPGRADE`, `HOST_BENCH_RELEASE1` | bench folders, `build/host-bench-upgrade` and `build/host-bench-release1` by default |
| `HOST_TEST_WALL_LIMIT` | wall-time limit in seconds of every command, 3600 by default |
| `SERENJE_FTDI_LIBRARY` | the libftdi1 stand-in of the `@usb` runs, `build/host-e2e/libftdi1-standin.so` by default |

The tests and their sets are listed in `tests.list`, one test a line with its set (`ci` or `full`) and
the configurations it runs in (`upgrade` for the field upgrade, `release1` for the release 1.0
configuration). Each run keeps its files in `build/host-e2e/TEST-CONFIGURATION/`: the simulation log,
every command's output, the raw ring, its bookkeeping and the judge's answer.

## Bench options

| Plusarg | Meaning |
|---|---|
| `+test=host_driven` | host-driven mode |
| `+host_socket=PATH` | socket path, which must be shorter than 108 bytes |
| `+host_case=NAME` | scenario, from the table below (`clean` by default) |
| `+host_read_number=N` | the ring read that a memory reset of the scenario is timed by (3 by default) |
| `+host_reset_records=N` | records written since the log clear at which the reset of `ring_core_reset` or `memory_reset_ring_full` is forced (2,600 by default) |
| `+limit_us=N` | simulated time after which the bench fails the test |
| `+bridge_refuse_percent=P`, `+bridge_refuse_min=N`, `+bridge_refuse_max=N` | refusals of the bridge model, as in every test |

A ring read is a MEM_READ whose word address lies in the log ring (at or above `0x80_0000`). The bench
follows the packets in the bytes that it passes between the socket and the bridge model, so it knows
which response every card byte belongs to.

## Scenarios

| Case | SoC settings and faults | Bench event |
|---|---|---|
| `clean` | none | none |
| `faults` | stall chance 0.01 on every port; one fault of each kind on every port 5 us after the first start | none |
| `ring` | stall chance 0.01; 40 data corruptions and 10 duplicates on ports 0 and 1, 20 us after the first start | none |
| `ring_core_reset` | as `ring` | core reset once the card has written `+host_reset_records` records |
| `memory_reset_ring_full` | as `ring` | memory reset once the card has written `+host_reset_records` records |
| `memory_reset_inside` | 4 data corruptions on every port 10 us after the first start | memory reset when half the data of ring read N has left the card |
| `memory_reset_between` | as `memory_reset_inside` | memory reset as the last data byte of ring read N leaves the card |
| `histogram` | as `faults`, with fixed read and write latencies per port (1, 1, 2 and 0.5 us, and 3, 11, 6 and 3 us) | none |

The program owns the card for the whole session, so the bench makes the resets itself. It forces the
card's own reset requests (`card.core_reset_request` for one core cycle, `card.memory_reset_request` for
two), which are the nets that a write of REG_CONTROL bit 0 or bit 1 drives. The bench sees every reset
request, whatever its source, and clears the reference at a core reset after keeping its predictions so
far for the records written before it.

## Control commands

The harness sends these as C messages on a connection of its own, after the program has closed its
connection, or on the connection of the transport that it holds open (through the stand-in's
`serenje_standin_control` for the USB transport). Each is answered with one K message.

| Command | Answer |
|---|---|
| `status` | `cycles=N time_ps=N packets=N answered=N log_reads=N cut_reads=N memory_resets=N core_resets=N written=N refused=N` |
| `judge records=FILE stats=FILE book=FILE` | `PASS` or `FAIL`, then `records=N written=N errors=N` and the first three errors, one a line |
| `finish` | `finishing`, and the bench ends the simulation once this connection closes |

`cut_reads` counts ring reads whose data was followed by `0xEE 0x04`, `memory_resets` and `core_resets`
the card's reset requests from any source, and `refused` the bridge edges at which the bridge model
refused a byte. The simulation passes only if a
judge command was given and passed, and every card byte belonged to a packet.

The records file is the output of `serenje log FILE --format text`, the statistics file that of
`serenje stats --format text`, and the book file the bookkeeping JSON flattened by `card.py` to one key
and its values a line (`gap FIRST COUNT` for each gap, `port_log_dropped A B C D`).

## Judging

The bench keeps every record that the log merge writes to the SDRAM, by its record number since the last
log clear, including records that are written over later. The judge command then checks the following.

| Check | Rule |
|---|---|
| decoded records | every line parses, with every field in its width, and equals the record the card wrote at that number in all 128 bits |
| JSON records | `serenje log FILE --format json` gives the same records as the text format, field by field, with the code of the class name (checked by `card.py`) |
| record numbers | rising, and with the gaps they cover every number from `first_index` to `written` once |
| gaps | none in keep mode before a core reset, and none in the ring's last lap (at or above `written - 2^k`). After a core or memory reset a gap in the last lap is allowed only where the SDRAM model's slot does not hold the record whole, because a slot whose write a reset cut is counted overwritten. A core reset returns the ring to overwrite mode, so a keep-mode book then matches REG_LOG_CONTROL bit 4 of 0 |
| bookkeeping | `written` equals the card's count, `read + overwritten = written`, `ring_size`, `mode`, `overrun`, `log_dropped` and `port_log_dropped` equal the card's |
| records against the reference | every record written since the clear, read or written over, through `compare_log` of the exact reference, with the port's and the global drop counts (and REG_LOG_OVERRUN in keep mode) as the records it may miss |
| records before a core reset | each matches a prediction made before the reset, and every prediction left over matches a record that its builder kept before the reset and that never reached the ring (voided by the reset, dropped or discarded by keep mode), or is stamped less than 8 core cycles before the reset request, on its way to the builder |
| statistics | every line parses, every port has every name, class counts and latency statistics through `compare_counters`, and issued, completed, outstanding, CRC errors, retrains, drops, PORT_STATISTICS_LOST and epoch equal the card's registers |
| PORT_STATISTICS_LOST | latencies counted plus PORT_STATISTICS_LOST equal the requests that the reference finished in time, less at most its ambiguous ones |
| PORT_FRAMES | read with every link down (the harness clears each PORT_CONTROL before `stats`), and between the good data frames that the SoC models sent in the card's epoch while its link was up since the last core reset, and that count plus the frames ending within 0.6 us before a change of the link |
| every record accounted | records made (class counts and sampled trace) and MARKs equal records written plus PORT_LOG_DROPPED, REG_LOG_DROPPED and, in keep mode, REG_LOG_OVERRUN (not after a core reset) |
| histograms | bins add up to the COUNT words of the selected sets, the bins of MIN and MAX are occupied and none outside them, and the cumulative counts lie within those of the reference's latencies shifted by the time tolerance |

## Adding a test

A test file defines `test(session, configuration)` and calls `card.main(test)`. `session(case, limit_us,
plusargs)` starts a bench and returns a `Session`, whose `serenje(...)` runs one command and records a
failure when its exit status is not the expected one, `judge(raw)` takes every link down, decodes the ring file, reads the
statistics and has the bench judge them, `status()` returns the bench's counts and `expect(condition,
text)` records a failure. Every session is finished and its verdict taken when the test returns. The test
is then listed in `tests.list`.
