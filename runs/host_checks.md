# Host unit tests on planted faults

The unit tests of the host program (tests/host/unit) were written from the interface manual and the
specification, and each group was then run on a copy of the package at commit 5216cb7 with one fault
planted in it. The copies were made with `git archive` under build/planted, and every copy was
thrown away afterwards. The unchanged copy passed all 103 tests with `SERENJE_UPDATE_BIN` set to the
update.bin of a release run of `make flash-image`.

A copy is run as `PYTHONPATH=COPY/host SERENJE_ROOT=COPY tests/host/unit/run GROUP`. The image fault
was planted in the input instead, by flipping bit 3 of the second byte of the closing CRC of that
update.bin, and the unchanged package was run on it with `SERENJE_UPDATE_BIN` naming the copy.

| Fault | Group | Failed | Line printed |
|---|---|---|---|
| decoder takes gen from bits 11:8 and id from bits 15:12 | test_records | 10 of 17, among them `Decode.test_each_class` | `AssertionError: {... 'gen': 5, 'id': 3, ...} != {... 'gen': 3, 'id': 5, ...}` |
| packet layer never inserts the REG_READ of REG_MEM_STATUS | test_packets | 4 of 29, among them `MemoryReset.test_refused_write_after_good_read` | `serenje.transport.TransportTimeout: no response within 200000 bridge cycles` |
| REG_LOG_READ at 0x0078 in the generated map | test_registers | 5 of 8, among them `RegisterMap.test_every_constant_of_the_rtl_package` and `GeneratorCheck.test_committed_files_pass` | `AssertionError: 120 != 56` and `AssertionError: 1 != 0 : --- .../host/serenje/registers.py` |
| one bit of the closing CRC flipped in update.bin | test_image | 4 of 14, among them `ImageCheck.test_update_image_passes` | `serenje.image.ImageError: CRC of LSC_EBR_WRITE at byte 2155145 at byte 2157453 is 0x4611, computed 0x4619` |
| assembler writes ids instead of ids - 1 into id_count | test_script | 5 of 17, among them `CaseScripts.test_every_case_script` | `AssertionError: Lists differ: [(0, 4096, [269484032, ...` (0x10100000 for 0x100F0000) |
| socket transport with a wall-clock limit of 0.5 s on its socket | test_socket | 1 of 7, `test_slow_simulation_is_no_timeout` | `serenje.transport.TransportError: simulated card socket: None` |
| packet layer sends the last packet again after a timeout | test_timeouts | 5 of 7, among them `test_missing_response_times_out` | `AssertionError: 2 != 1 : the packet was sent again` |
| reading loop ignores the REG_LOG_READ read back after a ring read | test_ring | 1 of 4, `test_overwritten_records_are_accounted` | `AssertionError: Lists differ: [0, 1, 2, 3, 4, 5, 6, 7, 8, 9] != []` |
| package missing from PYTHONPATH | all | the run itself | `the serenje package cannot be imported` and `0 passed, 1 failed` |

The missing status read shows the case that the read is there for. A good MEM_READ followed by a
MEM packet that the SDRAM refuses gives `0xA0`, the words and `0xEE 0x04`, which the layer took as the
read's own error, and it then waited for the next response until its limit. The card model answers a
MEM_READ refused at its start with `0xEE 0x04` alone, as the host interface RTL does. The image copy also
fails `test_closing_crc_bit_flipped`, because that test flips the same bit back.

An earlier state of the reading loop, before the package's first commit, wrote its own count to
REG_LOG_READ before reading it back and counted every record as overwritten. All four tests of
test_ring failed on it (`AssertionError: 5550000 != 0 : records lost at 22.2 MB/s`).

A first try at the socket fault, a wall-clock test inside the transport's receive loop, was not caught
and is not in the table. The bench answers a wait only when it holds the bytes asked for or the cycle
limit has passed, so that loop never runs a second time and the fault cannot act.

With `SERENJE_UPDATE_BIN` unset, the tools missing from PATH and no image kept in build/host/image,
all 14 image tests failed with `RuntimeError: SERENJE_UPDATE_BIN is not set and yosys, nextpnr-ecp5,
ecppack cannot be found`.

The keep mode of the ring, the USB transport and the commands of the program have no unit test here.

## The register map check on a changed bit

The package now names every register field, the flash commands and layout and the log record layout,
and `flow/host_registers.py` writes them all into the host's map. On a scratch copy of the package in
which PORT_STATUS_RUNNING_BIT was changed from 1 to 2, the check failed with exit status 1:

```
$ flow/host_registers.py --check --package build/scratch/serenje_pkg.sv
--- /work/wt/regmap/host/serenje/registers.py
+++ generated from build/scratch/serenje_pkg.sv
@@ -104,7 +104,7 @@
-PORT_STATUS_RUNNING_BIT = 1
+PORT_STATUS_RUNNING_BIT = 2
host_registers: /work/wt/regmap/host/serenje/registers.py differs from what build/scratch/serenje_pkg.sv gives
```

A copy with the `port` and `primary` fields of log_record_t swapped also failed with status 1, on the
record field positions. A copy with one field declared `localparam bit [3:0]` and one with `port` made
three bits wide stopped with status 2 (`localparam is not int or logic [N:0] NAME = literal` and
`log_record_t is 129 bits, not 128`). The unit tests `test_changed_bit_fails` and
`test_changed_record_field_fails` repeat the first two cases.

The unit test `test_program_has_no_register_literals` looks for shifts by a number and masks other
than 1 in the modules of the program that reach the card. It failed on a copy of the program whose
`info` command took the stop reason as `value >> 8 & 0xF` (`match='>> 8'`). It does not look for offsets
written as numbers, and it skips packets.py, transport.py, image.py and script.py, whose formats are
their own.
