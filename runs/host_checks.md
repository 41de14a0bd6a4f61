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
# Unit tests of the keep mode, the flash update, the commands and the packet order

These tests were written from the user guide, the interface manual and the specification, and run
against the fake card of `tests/host/unit/lab_card.py`. The card counts its own bridge cycles, which
pass only while the program waits for a response or idles, so no test depends on the wall clock. It
holds the log ring in both modes, the four ports, the statistics and a flash engine in front of a NOR
part, and the commands reach it through `serenje.cli.main` with the socket replaced by the card.

| File | Tests | Subject |
|---|---|---|
| test_packet_order.py | 11 | a status read after every MEM_READ, a late 0xEE 0x04, a raw command byte, realignment after 0xEE 0x01 |
| test_ring_keep.py | 6 | keep mode through `run`, and the gaps of the overwrite mode |
| test_flash_update.py | 15 | the five update steps with `--short-image`, the refusals, one whole image |
| test_commands.py | 32 | the options of info, load, run, log, stats, reg, reset and `--timeout-cycles` |

On the packet layer of 7b6d106, 9 of the 11 packet order tests fail (`tests/host/unit/run
test_packet_order`, 2 passed, 9 failed). The 53 other new tests pass on it.

```
AssertionError: Lists differ: [('MEM_READ', 2048)] != [('MEM_READ', 2048), ('REG_READ', 64)]
AssertionError: CardError not raised
AssertionError: [0, 0, 0, 0, 0, 0, 0, 0] is not an instance of <class 'serenje.packets.CardError'> : a cut read returned [0, 0, 0, 0, 0, 0, 0, 0] as data
AttributeError: module 'serenje.packets' has no attribute 'RawCommand'
AssertionError: 1397051697 != 131585
serenje.transport.TransportError: response 0x90 to MEM_READ 0x000800 count 3, expected 0xA0
```

The read that ends a call is followed by no status read, and a 0xEE 0x04 that trails the words of a
cut read by 5,000 bridge cycles is missed, so the zeros come back as data. After a stray unknown byte
the next REG_READ of REG_VERSION returns REG_ID's value (0x5345_5131 = 1397051697), one response behind.

Each test was then seen to fail on a fault planted in a copy of the package of 7b6d106, which this
work leaves unchanged (`git archive HEAD host` under build/planted, run as `PYTHONPATH=COPY/host SERENJE_ROOT=COPY
tests/host/unit/run GROUP`, copies deleted afterwards).

| Fault | Failed |
|---|---|
| P1: no status read between MEM packets | 9 of 11 packet order tests, the same as the packet layer of 7b6d106 |
| P2: an 0xEE 0x04 right after a read's words is not taken as its own | 10 of 11, also `test_late_error_with_a_read_behind_it` |
| P3: P1, and an 0x04 to a MEM packet taken as the tail of the read before | 11 of 11, also `test_good_read_then_memory_reset` |
| K1: `run --keep` clears in overwrite mode | 5 of 6 keep mode tests (`clear written as 0x25`) |
| K2: a ring exactly full taken as one record overrun | `test_ring_full_before_the_first_read`, `test_gaps_account_for_every_record` |
| K3: PORT_CRC_ERRORS read for PORT_LOG_DROPPED | `test_drop_counts` (`[0, 0, 0, 0] != [0, 142, 0, 90]`) |
| O1: the REG_LOG_READ read back after a block is ignored | `test_gaps_account_for_every_record` |
| F1: no read-back after programming | `test_five_steps_in_order`, `test_read_back_fault_stops_before_the_pointer`, and the whole image |
| F2: a resume erases sectors that match | `test_interrupted_then_resumed`, `test_matching_update_and_pointer_left_alone` |
| F3: a resume never erases | `test_cut_inside_a_page_then_resumed`, `test_stale_sector_is_erased` |
| F4: `--restart` ignored | `test_restart_erases_blocks_first` |
| F5: `--short-image` taken by the USB transport | `test_refused_over_usb` |
| F6: slot size check doubled | `test_image_larger_than_the_slot` |
| F7: pointer file not checked | both pointer refusals |
| F8: short image checks left out | `test_short_checks` |
| F9: image check left out | `test_image_failing_its_check`, `test_image_cut_at_a_frame_boundary` |
| C1 to C9: `run` with 128 outstanding in the upgrade, a joint clear in release 1.0, PORT_TIMEOUT fixed at 1,500, no ring size write, trigger not armed, all ports for a script, duration, link and stop limits ignored | one `Run` test each (`128 != 160`, `1500 != 2222`, `120024 not less than 45000`) |
| C10 to C12: info without the golden flag, JSON without the version, version printed as its low half | `test_fallback_to_the_golden_image`, `test_json`, `test_field_upgrade` |
| C13, C14: load without the read-back, an unknown script field taken | the three `Load` tests |
| C15 to C17: decoder with gen and id swapped, `--port` ignored, `--format detail` as text | the four `Log` tests |
| C18 to C22: SUM_HIGH read before SUM_LOW, `--ports` ignored, histogram read one bin late, histograms read in release 1.0, clear before the reads | one `Stats` test each (`7 != 4294967303`) |
| C23, C24, C29: port registers at half the stride, an unknown name read as 0, a name four bytes off | the four `Reg` tests |
| C25 to C27: reset without its wait, memory reset without its wait, the wait without its limit | the three `Reset` tests |
| C28: `--timeout-cycles` not passed to the packet layer | `test_timeout_cycles` (`4362 not greater than or equal to 20000`) |

The first try at K2 (a full ring taken as overrun) was not caught, because the ports made their
records at one a cycle and the loop's first pass came before the ring was full. The keep mode test
now makes every event at the start. The first whole-image test passed with F1, because the resume
reads every page before it programs, so the test now requires the reads after the last program.

What was not covered. Resume, restart and the read-back fault are tested with `--short-image` only,
because one whole-image update through the fake card takes 66 s. The fake flash part is far faster
than a real one, so the program's poll limits of 5 ms, 0.4 s and 3 s are not tested. The name
`packets.RawCommand` for a bare command byte is assumed by these tests, since the packet layer that
sends one is written at the same time. `test_every_read_in_a_batch` asks for the status read after
every MEM_READ, also when a register packet follows. The user guide gives `--trigger-mask` for every
port, while `run` writes it to the ports that it runs, and the test accepts that. A register name that
does not exist ends `reg` with argparse's status 2, not the status 1 that the user guide gives for
every failure, and the test accepts any status but 0.
