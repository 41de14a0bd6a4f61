=============
Design review
=============

The architecture plan was reviewed before any design work, against the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Only faults that could be
shown with a failing case were kept. The plan was fixed and reviewed a second time, which gave rows
R12 to R16. No requirement was eased. Later work that changes the architecture is reviewed the same
way and adds rows here.

The tests named below belong to the top-level testbench and are selected by name. The pipeline model
and the first placement are separate runs. A status names the commit whose tests gave it, and "not
run" marks a test that is defined but has not been run. The protocol models added findings of their
own, which are listed with their test cases in the model findings document.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With one CRC-16 per message a 4-byte read completion took 96 bits (16.7 M/s), and the best
       read and write mix reached 17.8 to 20.0 M/s with no room for credits.
     - critical
     - Up to eight messages share one frame with one header and one CRC. With the length word a
       4-byte read costs 72 bits each way, 22.2 M/s.
     - ``full_rate_reads`` (full length)
     - passed (bcbb55e), 22.11 M judged completions/s per port
   * - R2
     - Two in-order completions of one ID two or three cycles apart, with an issue to that ID between
       them, read the ID's order state before the first update was written. One update was lost and
       every later completion of the ID was flagged. Per-ID statistics lost counts the same way.
     - critical
     - The order state of each ID and direction is kept apart from the tag RAM and updated in one
       cycle, and the statistics forward their read-modify-writes by ID and direction.
     - ``single_id_burst``, pipeline model
     - passed (6a59004), pipeline model passed
   * - R3
     - One dropped 4-byte read on one ID at full rate with a 10 us timeout made the 38 to 618 younger
       completions that landed before the sweep each an order error.
     - critical
     - Order is judged on the late request. A piece of request n that lands after a younger request of
       its ID and direction is one ORDER on n, and a drop gives only its TIMEOUT.
     - ``single_id_drop_swap``
     - passed (6a59004)
   * - R4
     - A write on tag 17 held by the SoC to 30 us with a 20 us timeout was retired at 22 us, the tag
       was reissued at 27 us, and the held acknowledgement completed the new write. Completions held
       across a retrain came back in the new epoch.
     - critical
     - Requests carry the epoch and a 4-bit generation of the tag, which completions echo. The free
       list is FIFO and tags retired with an error are quarantined.
     - ``late_past_timeout``, ``duplicate_delayed``, ``clock_loss_held``
     - passed (6a59004), clock loss held 8 us
   * - R5
     - A write of address A on ID 3 and its read-back on ID 7 were in flight together. The fabric
       served the read first and the judge flagged a miscompare on clean traffic.
     - major
     - The engine holds a read while any of its words has an outstanding write, and a write while any
       of its words has an outstanding read or write. The interface manual gives the outcomes.
     - ``write_readback``
     - passed (6a59004)
   * - R6
     - Credits returned only in idle frames came every 2 us under full read traffic, and with a
       32-entry pool the request rate fell to about 14 M/s.
     - major
     - Every frame header carries the cumulative credit count. The pool of 128 covers a credit loop of
       5.8 us against 2.78 us needed.
     - ``credit_pool_rate`` (full length)
     - passed (4afb4e2), 22.14 M/s against 22.2 M/s
   * - R7
     - A 64-byte read and then a 4-byte write on ID 3, with the write acknowledged first as AXI
       allows, was flagged as an order error.
     - major
     - Same-ID order is kept per ID and direction.
     - ``read_write_pass``, ``read_write_overload``
     - passed at 128 outstanding with an 80 us timeout (e2a30cd), and overloaded at the 20 us timeout
   * - R8
     - A 10-cycle core reset at full traffic kept the links in their epoch, and completions of
       pre-reset requests landed on new requests that reused their tags.
     - major
     - Epoch counters sit outside the core reset. A core reset retrains all ports into a new epoch,
       and completions are dropped until the epoch is set and the clearing walk is done.
     - ``reset_core``
     - passed (6a59004)
   * - R9
     - A memory reset returned the ring pointer to the base, lost a record popped but not written, and
       lost a descriptor read in flight, which stopped its port.
     - major
     - The ring pointer lives in the core. Clients retire a command only on the controller's done, and
       unfinished commands are sent again or counted as dropped.
     - ``reset_memory``
     - passed (6a59004)
   * - R10
     - With lateness spread over 0 to 20 us and a 10 us sweep period, about a quarter of the late
       completions landed before the sweep reached their entry and were accepted as on time.
     - major
     - Each piece compares its own deadline in its read-modify-write. The sweep only retires entries
       that have not landed.
     - ``late_sweep_range``
     - passed (6a59004)
   * - R11
     - CLKDIV_x0 takes only ECLK0 and CLKDIV_x1 only ECLK1. Two receive clocks of one side on the
       same ECLK index could not both be divided.
     - minor
     - The two receive clocks of a side use ECLK0 in one bank and ECLK1 in the other.
     - first placement of the full top level
     - met in the first placement, with a zero-tap DELAYF on ports 1 and 3
   * - R12
     - A request frame with a CRC error was dropped by the SoC, which returned credits only for
       requests it received. The frame's credits never came back, and after 16 such frames of eight
       requests the pool of 128 was gone and the port stalled.
     - critical
     - Tester frames carry the cumulative count of requests sent. On each good frame the SoC returns
       at once the credits of requests lost in bad frames, and only those requests time out.
     - ``request_crc_loss``
     - passed (6a59004)
   * - R13
     - A write retired by timeout or retrain either kept its words blocked for good, or released them
       while the SoC could still execute it, so a later read-back gave false miscompares.
     - major
     - The words stay held. When the tag leaves quarantine the same write is reissued with a fresh
       tag, up to three times, and the third failure stops the script with REPAIR_FAILED.
     - ``write_repair``
     - passed (6a59004)
   * - R14
     - The 64-byte overlap rule made sequential 4-byte writes to one block wait for each other, so a
       stream of small writes could not reach 128 outstanding.
     - major
     - The hazard filter works per word, with 1,024 hashed slots of write mask, read mask and read
       count.
     - ``small_writes``
     - passed (6a59004), 128 outstanding
   * - R15
     - One bit error in a frame's header or message count made the receiver read payload as headers,
       and it lost the frame boundaries until a retrain.
     - major
     - Every frame starts with a length word protected by its own check. A failed check sends the
       receiver hunting for the next valid length word, and the CRC covers the whole frame.
     - ``header_resync``
     - passed (6a59004)
   * - R16
     - A late completion gave TIMEOUT and LATE when the sweep had already retired its entry, and a
       different pair of records when it arrived first. The reference model could not predict the
       log.
     - major
     - A late piece that finds its entry still live gives exactly what the sweep would have given,
       TIMEOUT stamped with the deadline, and then LATE.
     - ``late_sweep_range``, ``late_past_timeout``
     - passed (6a59004)

The changed plan
================

The plan as changed by the specification (framing with a checked length word, request-count credits,
write repair, word-granular hazards and deterministic late records) was reviewed again in the same way.
Its cases are rows C1 to C5, and its notes against the requirements follow them.

.. list-table:: Review findings of the changed plan
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A 64-byte read returned in 4-byte pieces lost its piece at offset 1. The piece at offset 2 gave
       GAP_OVERRUN and quarantined the entry, and each later piece found it quarantined and gave
       DUPLICATE, so one lost piece gave one GAP_OVERRUN and 13 DUPLICATE records.
     - major
     - A request retired for a gap keeps received and length and takes the rest of its pieces, up to the
       one that ends it, without a record. Timeout and gap have separate error codes.
     - ``gap_retired_pieces``, ``gap_retired_loaded`` (128 outstanding)
     - both fail on the scoreboard before the fix (fbcb0f4), 1 GAP_OVERRUN and 13 DUPLICATE, and pass
       on the scoreboard of 91cfa5f
   * - C2
     - A script ended with a write to word A whose acknowledgement was dropped. The sweep retired it and
       ``running`` fell while its tag was still in quarantine with a repair due. The next script cleared
       the hazard filter, wrote A and read it back, and the old repair could land after the new write.
       This gave a MISCOMPARE on clean traffic, or a repair failure that was not the new script's.
     - major
     - A run ends, with ``running`` cleared and ``done`` set, only once no request is outstanding and no
       repair is pending, so a start never meets an old repair.
     - ``repair_after_end``
     - passed (074fcfe). A card whose run ends with a repair pending gave 36 MISCOMPARE records.
   * - C3
     - Two live requests had deadlines 100 and 101 cycles after link_down. The flush walk takes about
       300 cycles, so the one visited first gave RETRAIN and the one visited after its deadline gave
       TIMEOUT, and the reference model could not predict which.
     - minor
     - The scoreboard latches the cycle of link_down, and until the flush ends the sweep, the flush and
       completion pieces compare deadlines with it.
     - ``flush_deadline``
     - fails on the scoreboard before the fix (fbcb0f4), 117 TIMEOUT and 11 RETRAIN for 128 held reads,
       with a TIMEOUT deadline at least 241 cycles after link_down, and passes on the scoreboard of
       91cfa5f, 12 TIMEOUT with deadlines before link_down and 116 RETRAIN
   * - C4
     - A memory reset with rows open in two banks. The controller refreshed through the 200 us wait and
       precharged only after it, so the first AUTO REFRESH reached active banks, which the SDRAM command
       rules forbid.
     - major
     - The first command after a memory reset is a precharge of all banks, at least tWR after the last
       write, and the refreshes of the wait follow it.
     - ``reset_memory_open_rows``, with the SDRAM model rejecting every command that the command rules
       forbid in the state of its banks
     - passed (074fcfe) with three banks open at the reset. Without the first precharge the model
       stopped the run at the first refresh.
   * - C5
     - Every client at its cap (log 4 x 50, fetch 4 x 15, host 60 MB/s) with a row change on every
       command. A log write's row change costs tWR + tRP + tRCD = 9 cycles, not 6, so the mix needed
       134.8 M cycles/s against 133.3 M before turnarounds.
     - minor
     - tWR is counted in the specification's cycle budget, and the log merge writes four records of
       one port in one 16-word command when five are waiting, so the mix needs 130.8 M of 133.3 M
       cycles/s.
     - memory unit bench, worst case with a row change on every command; ``memory_worst`` and
       ``memory_worst_short`` at the top level
     - passed: the unit bench gives fetch 14.7 to 15.0, log 200.2 and host 60.2 MB/s (168f834), and
       ``memory_worst_short`` 22.10 M judged completions/s a port with every client busy (76a0362)
   * - N1
     - The 50 us retrain was counted from the clock's return. The time from a clock or alignment loss
       to the retirement of the outstanding tags was neither specified nor measured.
     - note
     - The training section of the specification gives the time from each kind of loss to the
       retirement of the last outstanding tag.
     - ``retrain_timing``
     - passed (8d2251b), 4.13 us after a clock loss, 4.13 us after bad frames and 14.25 us after
       silence, against 4.4, 6.86 and 14.4 us
   * - N2
     - At minimum-size traffic a 1-in-64 trace fills the 32 MB ring in about 1.5 s. The merge then
       overwrote unread error records without a count, although the log must keep errors.
     - note
     - The host writes the count of records it has read to REG_LOG_READ. In overwrite mode each record
       written over an unread one is counted in REG_LOG_OVERRUN. In keep mode unread records are never
       overwritten, trace stops in the last 65,536 slots so that they hold errors, and each discarded
       record is counted.
     - ``log_ring_overrun``, which declares exactly one ring of records unread instead of writing 2^21
       records
     - passed (bf93486): 150 of 150 overwrites were counted, 150 records were discarded from a full
       ring, and 3 of 3 error records went into the reserve. It failed (074fcfe) on the card before the
       two registers were added.
   * - N3
     - A streamed script sustains minimum-size traffic only with at least 48 requests per
       descriptor, so the worst-case memory run must use the densest script the specification allows.
     - note
     - The specification derives the fetch rate and round trip of 48-request descriptors (14.8 MB/s of
       the 15 MB/s cap at line rate, a round trip of about 1.6 us against 2.16 us).
     - ``memory_worst``, with every port streaming 48-request descriptors from SDRAM
     - passed in its short form at 22.10 M judged completions/s a port (76a0362)

The round's changes
===================

The changes of the next round (four-record log commands, the ring's read pointer and keep mode,
gap-retired requests absorbing their pieces, the latched link_down and cleared in-message flag, the
registered unit boundaries, the late memory reset and write repair across a retrain) were reviewed
from the requirements, the plan, the specification, the interface manual, the log RTL and the
testbench's reference judge. Nothing was run for the review itself. Rows D1 to D4 are its cases and
M1 to M4 its minor ones.

.. list-table:: Review findings of the round's changes
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The SoC model reported a dropped request frame by its header alone, so the reference judge
       entered each lost write at address 0 and kept its pending repair under ID, address 0 and
       length. The card's repair carries the real address and never matched, so the next lost write
       of the same ID and length inherited the attempt count, and the reference predicted
       REPAIR_FAILED records that the card rightly did not give (42 in the full-length detection run).
     - major
     - The SoC model reports every request of a dropped frame with its address, and the reference
       enters it under its real repair key.
     - ``dropped_write_repairs``, several dropped writes of one ID and length 25 us apart; the
       full-length ``detection`` run
     - ``dropped_write_repairs`` passed (94d0439, release run); it failed with the old address-0 entry planted in the reference. The full-length ``detection`` run passed at 94d0439 and at 34d7fe5 (14,245 of 14,245 faults reported)
   * - D2
     - A repair issued just before link_down never left the card, the flush retired it as RETRAIN
       and the scoreboard counted the attempt. Three such retrains stopped the script with
       REPAIR_FAILED and error_stop although the SoC had written nothing wrong.
     - major
     - A repair retired by RETRAIN is issued again with the same attempt number, and only TIMEOUT,
       gap and bad-status retirements count toward the three attempts. The scoreboard tells the
       engine which retirements were retrains.
     - ``retrain_cut_repairs``, three clock losses that each cut the repair of one write; the
       scoreboard cases ``scoreboard_retrain_repair``; the engine bench case ``repair_retrain``
     - passed (94d0439, and again in the release run of 34d7fe5): no REPAIR_FAILED, every repair issued as attempt 1. It failed on the previous scoreboard with attempts 1, 2, 3 and an error stop
   * - D3
     - Write acknowledgements of one ID held 2 us past TIMEOUT and returned eight to a frame gave
       TIMEOUT and LATE in each of eight consecutive cycles. The log builder wrote one record a cycle
       with one holding register and dropped seven LATE records with its FIFO empty.
     - major
     - Each builder writes both records of a cycle into a FIFO of two banks written side by side, so
       only a full FIFO, the rate cap, a disabled log or a frozen ring drop records.
     - ``late_ack_pairs``, every TIMEOUT and LATE record in the ring and LOG_DROPPED at 0; log unit
       bench case ``pairs``
     - passed (94d0439, and again in the release run of 34d7fe5): 32 TIMEOUT and 32 LATE records in the ring, LOG_DROPPED 0. It failed on the previous builder with 14 LATE records dropped
   * - D4
     - REG_LOG_POINTER and REG_LOG_WRAPS were read at two moments. A four-record command that crossed
       the wrap between the two reads made the host count a whole ring of records that were never
       written.
     - major
     - REG_LOG_WRITTEN gives the records written since the last log clear modulo 2^22, the count
       that REG_LOG_READ uses, in one read. A read of REG_LOG_POINTER also latches the wrap count
       into REG_LOG_WRAPS. REG_LOG_RING_SIZE sets a ring of 2^10 to 2^21 records from the next log
       clear, so a wrap can be tested at the pins.
     - ``ring_wrap_poll``, ``ring_wrap_overwrite`` and ``ring_wrap_keep`` on a ring of 2^10
       records; the log register bench, with a wrap in each cycle of a pointer read
     - passed (94d0439, and again in the release run of 34d7fe5): 111 polls over two wraps with no position out of step, and in overwrite mode REG_LOG_OVERRUN and REG_LOG_READ both 3,067 after three wraps
   * - M1
     - A retrain during the remaining pieces of a gap-retired read gave one primary STALE_EPOCH per
       late piece.
     - minor
     - STALE_EPOCH is secondary for a gap-retired entry of the same generation and epoch, in the
       scoreboard, the reference judge and the pipeline model.
     - ``gap_retired_retrain``; scoreboard case ``scoreboard_gap_stale``; ``make model``
     - passed (94d0439, and again in the release run of 34d7fe5): 9 secondary STALE_EPOCH; the previous scoreboard gave 9 primary ones
   * - M2
     - Records queued in the builder FIFOs survived a log clear and landed after the clear's MARK
       with older time stamps. An event made in the clear cycle could also reach the new ring.
     - minor
     - A log clear empties the builder FIFOs, and events stamped before the clear are discarded
       without being counted as dropped.
     - ``log_clear_mid_traffic``; log unit bench case ``clear``
     - passed (94d0439, and again in the release run of 34d7fe5): no record in the new ring older than the clear MARK; the previous builder left 2,048 old records after the clear
   * - M3
     - A port's LOG_DROPPED cleared on a log clear, against the register map's rule for counters.
     - minor
     - LOG_DROPPED is cleared by a core reset and by the statistics clear, as every other counter.
     - log unit bench case ``disabled``
     - passed (log unit bench at ac8b073)
   * - M4
     - After a trigger the merge wrote one record per command, so a storm that fired the trigger lost
       about half of its post-trigger records at 6.5 M records/s.
     - minor
     - The merge keeps writing four records of one port per command while at least four remain of
       POST_COUNT.
     - ``trigger_post_storm``, 12.45 M records/s after the MARK; log unit bench case
       ``trigger_storm``
     - passed (94d0439, and again in the release run of 34d7fe5); the previous merge wrote 9.87 M records/s after the trigger


Review of the I/O cell changes
==============================

The next changes moved the SDRAM read data into the input registers of the DQ pins on mem, drove
``sdram_clock`` from a second PLL output 6 phase steps ahead of mem, put ``sdram_address[12]`` on an
I/O register, and took the bridge inputs on the falling edge and its outputs from I/O registers. They
were reviewed together with the other unreviewed changes of the round (the two-bank builder FIFO, the
per-port log cap, REG_LOG_RING_SIZE and REG_LOG_WRITTEN, the retrain rule for repairs, the LUT RAM
and DCCAs of the port clocks and the registered SDRAM pin inhibit), from the requirements, the
specification, the interface manual, the clock and reset plan, the RTL and ``flow/io_budget.py`` on
seed 2 of the routing at 533bf63 with the bridge data reset of 5c224a2. Rows E1 and E2 are its cases.

.. list-table:: Review findings of the I/O cell changes
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The output enable of ``sdram_dq`` was one fabric flop that turned on at the edge that put the
       first write word into the pin registers. Its routes to the 32 pads took 1.52 to 4.50 ns, so
       ``sdram_dq[30]`` was driven 6.40 to 7.80 ns after mem, while the SDRAM sampled it from
       5.26 ns. The calibration pattern and the first word of every write would be taken from an
       undriven bus. The path was 3.45 ns short before the clock moved as well, and the zero-delay
       testbench cannot show it.
     - critical
     - Each DQ pin has its own copy of the enable as a tristate register in its I/O cell, so the
       enable shares the data's clock-to-pin delay. ``make io-budget`` times every enable with the
       write data and fails when one comes from the fabric.
     - ``make io-budget``
     - fixed in 5c224a2; the budget stopped on the routing of 533bf63 with "the output enable of
       sdram_dq[0] does not come from an I/O register". ``make io-budget`` passed in the release run
       of 34d7fe5, with 0.66 ns of write setup including the enables
   * - E2
     - The clock and reset plan said that ten primary clocks feed a block RAM or a PLL input, where
       the netlist and the plan's own table have four (core, mem, bridge and osc).
     - minor
     - The sentence gives the four clocks.
     - review of the clock and reset plan
     - fixed in 5c224a2

The review found the rest sound, with these figures on the same routing: command and write setup
0.66 ns and hold 3.24 ns at 42 steps, the read window 29.36 to 31.36 ns after the launching mem
edge with 0.64 ns of setup and 0.66 ns of hold at edge n + 4, a calibrated read latency of 8 cycles
inside the controller's window of 32, no bus overlap at a read to write turnaround of 5 cycles, the
bridge at 1.53 ns of input setup, 6.28 ns of input hold, 1.22 ns of output setup and 4.55 ns of
output hold, each byte moved once in each direction, and the log cap, builder FIFO, ring registers
and repair rule as the specification gives them. Note that the falling-edge bridge inputs rely on a
bridge clock near 50 % duty, which the bridge figures do not give. A high time of 7.5 ns would leave
about 0.7 ns of input setup.


Faults found in release 1.0
===========================

Release 1.0 was closed with two listed test failures and five open defects in its known issues. The
field upgrade is built from the RTL that fixes them, and rows K1 to K7 give each defect with its fix
and the test that now covers it. K6 and K7 were found by tests added for K5 and by the four-state run
through SDRAM traffic.

.. list-table:: Faults of release 1.0
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - A LOOP whose body held another LOOP replayed its body up to the inner LOOP before its error
       stop, so ``nested_loop_stop`` saw 12 requests against 8. The specification's "Execution" section
       decides that a bad LOOP is not executed.
     - major
     - The engine remembers the last LOOP it decoded and stops on an outer LOOP whose body contains it
       when the outer LOOP is first reached.
     - ``nested_loop_stop``; engine unit bench
     - fixed in 638d21d; passed in the release run of f8a3db4
   * - K2
     - After a bad LOOP stop PORT_SCRIPT_POINTER gave the start of the loop body, which can lie before
       the script.
     - minor
     - After any error stop the pointer keeps the descriptor that stopped the script, and the register
       map says so.
     - ``loop_stop_pointer``
     - fixed in 4929c49; passed in the release run of f8a3db4
   * - K3
     - A repair retired by RETRAIN kept its attempt number, so a link that retrained while each repair
       was outstanding kept the run open, and only a core reset ended it.
     - major
     - The scoreboard counts the cuts of a write's repairs in its tag entry. The fourth cut ends the
       repairs, the script stops with reason 5 and REPAIR_FAILED gives detail_b 4, so a run ends within
       691.1 us plus the time with the link down.
     - ``repair_cut_limit`` (five clock losses); scoreboard case ``scoreboard_retrain_cut_out``; engine
       unit bench ``repair_cut_out``
     - fixed in 06368f4; ``repair_cut_limit`` and the scoreboard case passed in the release run of
       f8a3db4; the engine case passed once its stimulus issued a single write (fa177a5)
   * - K4
     - The card confirmed each byte written to the bridge before it offered the next, so the host read
       the ring at 29.7 MB/s of the bridge's 60 MB/s.
     - major
     - The card decides at each rising edge from the falling-edge ``bridge_txe_n`` register, keeps a
       refused byte on the pins with WR# low and holds two bytes behind it.
     - ``host_read_rate`` (59.47 MB/s in 4 KB blocks at 1b74abf); ``bridge_refusal`` (random and
       burst refusal, every byte once and in order); ``make io-budget`` and ``make golden-io-budget`` (``txe_falling`` within the low time)
     - fixed in 1b74abf; passed in the release run of f8a3db4
   * - K5
     - The frame parser's drop after an ill-formed message, a register bus timeout, a memory reset
       between the last word of a MEM_WRITE and its done, a start while a fetch waits for its grant and
       a failed calibration were reached by no test.
     - minor
     - Tests written from the specification for each.
     - ``malformed_mid_frame``, ``host_write_drain_reset``, ``start_fetch_waiting``,
       ``calibration_failure``; host and engine unit bench cases for the timeout and the held fetch
     - passed in the release run of f8a3db4
   * - K6
     - After a failed read calibration the controller idled with bank 0 open and stopped refreshing,
       so the SDRAM model flagged tRAS(max) about 100 us later.
     - major
     - A failed calibration restores word 0, closes every bank and keeps refreshing in a state of its
       own until a memory reset, and the specification states it.
     - ``calibration_failure``
     - fixed in bce13d3; passed in the release run of f8a3db4
   * - K7
     - The return delay line's write pointer in the SDRAM controller had no reset, so a four-state run
       carried an unknown into every memory response from the end of calibration.
     - minor
     - The pointer is reset with the controller's other state.
     - ``make four-state`` through SDRAM initialisation and traffic
     - fixed in 1107663; passed in the release run of f8a3db4


Review of the field upgrade
===========================

The plan's field upgrade and the specification's sections on it were reviewed at the RTL of release
1.0 before the histogram was built. Rows U1 to U4 are its cases and U5 to U10 its minor notes.

.. list-table:: Review findings of the field upgrade
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U1
     - With the bins in the latency table's block RAMs a done request needs two reads, so the done
       queue drains at 37.5 M/s. 160 held write acknowledgements released at 40 M/s with the host
       reading bins left a backlog of about 24 against a queue of 16, and requests were lost from the
       statistics and the histogram.
     - major
     - A done queue of 64 in the field upgrade, with the bound N/16 + 4 + R/2 stated in the
       specification (51 of 64 at 160 outstanding with a statistics read every 8 core cycles).
     - ``histogram_write_burst`` (160 held, PORT_STATISTICS_LOST 0, every request counted); unit bench
       ``done_queue_bound`` (peak 49 of 64)
     - passed in the release run of f8a3db4
   * - U2
     - A growth budget pooled over the scoreboard and the statistics let the statistics grow by a
       third.
     - major
     - Each unit is judged out of context against its own release 1.0 figure, statistics 1,975 and
       scoreboard 4,186 TRELLIS_COMB, and ``make ooc`` fails past them.
     - ``make ooc`` in the release run
     - not met for the statistics unit (see the README's known issues); the scoreboard is within its
       limit
   * - U3
     - A read-clear in a fixed three-cycle answer could meet an increment of its bin and lose a count.
     - minor
     - A read-clear is an operation of the bin pipeline, forwarded like an increment, and statistics
       reads in the field upgrade answer a cycle later.
     - unit bench ``read_clear``; ``histogram_clear_on_read`` (22,528 read, equal to the COUNT words and
       PORT_COMPLETED)
     - passed in the release run of f8a3db4
   * - U4
     - A golden image rebuilt with a limit of 128 would differ from release 1.0 in the field.
     - minor
     - The release 1.0 configuration keeps the released behaviour, with a limit of 1 to 160 and a done
       queue of 16, and the README says that release 1.0 was never run at full length at 160.
     - the ``ci`` set with ``FIELD_UPGRADE=0``, ``flash_update`` and ``histogram_release1`` in it
     - passed in the release run of f8a3db4
   * - U5
     - Emptying 128 bin rows by a walk would hold the pipeline for 128 cycles.
     - minor
     - Per-row valid bits in flip-flops, cleared in one cycle.
     - unit bench ``clears``; ``histogram_statistics_clear``
     - passed in the release run of f8a3db4
   * - U6
     - The statistics clear is global, so restarting one port's histogram cleared every port.
     - minor
     - PORT_HISTOGRAM_CONTROL bit 31 clears one port's bins only.
     - ``histogram_port_clear``
     - passed in the release run of f8a3db4
   * - U7
     - The interface manual said reuse needs at least 96 other allocations, which fails after a retrain
       of 160 tags.
     - minor
     - The tag reuse row gives the rule after a 160-tag retrain and with tags in quarantine.
     - ``late_copy_after_retrain``
     - passed in the release run of f8a3db4
   * - U8
     - The sizes table gave 15 quarantined tags at a 1 % drop rate where the text computes 19.
     - minor
     - The table gives 19.
     - reading of the specification
     - fixed in da5c25c
   * - U9
     - With a large bin width, offset + 510 x 2^k can pass 2^32.
     - minor
     - Bin edges are computed in 33 bits, and a bin whose lower edge lies at or above 2^32 stays empty.
     - unit bench ``edges``
     - passed in the release run of f8a3db4
   * - U10
     - The growth limit counted unnamed cells.
     - minor
     - The specification gives one limit per unit and names the cells, TRELLIS_COMB and DP16KD as
       ``make ooc`` reports them.
     - ``make ooc``
     - fixed in da5c25c


Review of the round's changes
=============================

The histogram as built, the bridge write path, the bound on repairs cut by retrains, the controller
after a failed calibration and the nested LOOP check were reviewed from the requirements, the plan,
the specification, the interface manual and the RTL at commit fcb9235. The histogram unit bench was
run. Rows H1 to H6 are its cases.

.. list-table:: Review findings of the round's changes
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - Merges had dropped two branches' README changes, so the statistics unit's growth miss was not
       listed and items described tests that no longer failed.
     - major
     - The README was rewritten from the run records, and every test it names as failing is in
       tests/known_misses.
     - reading of the README against tests/known_misses
     - fixed in the README of this release
   * - H2
     - The design review had no rows for the review of the field upgrade.
     - minor
     - Rows U1 to U10.
     - this document
     - fixed
   * - H3
     - The retirement that exhausted one write's repairs could meet another write's repair request in
       one cycle, which was then issued after the error stop. An attempt-3 repair failing after a bad
       LOOP stop overwrote stop reason 3 with 4.
     - minor
     - A repair or script request taken in the cycle of a stop is dropped, and the first stop reason
       is kept.
     - engine unit bench and top-level test of the stop reason
     - fixed in 6096300; `repair_at_exhaustion` and `loop_stop_repair_failed` passed at f8a3db4 and each failed on the engine before the fix
   * - H4
     - The specification said settings reach a port one core cycle after the register file holds them,
       where the relay takes two.
     - minor
     - The text gives two cycles, and the interface manual's row for settings changes too.
     - reading of the documents
     - fixed in f68ebca
   * - H5
     - The interface manual said a cleanly finished tag is reused after 96 other allocations, which is
       96 - Q with Q tags in quarantine.
     - minor
     - The row gives 96 - Q (77 at a 1 % drop rate).
     - reading of the documents
     - fixed in f68ebca
   * - H6
     - Port offsets 0x144 to 0x3FC read 0, not ``0xDEAD_BEEF`` as the register map's general rule says.
       This is released behaviour.
     - minor
     - The register map lists the range as reading 0 in both configurations.
     - ``histogram_release1``
     - fixed in f68ebca


Review of release 2.1
=====================

The plan's section on release 2.1 was reviewed from the requirements, the earlier reviews and the
project at release 2.0 (commit 38277a1): the specification's sections on the log, the arbiter,
quarantine, timeouts and statistics, the interface manual, the log, memory, scoreboard and statistics
RTL, the testbench's reference model and score, and the run records. Nothing was run for the review.
Rows V1 to V5 are its findings. Rows T1 to T3 are the three detection misses that release 2.0 left
untraced, and rows W1 to W3 are faults found while the fixes were built.

.. list-table:: Review findings of release 2.1
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - A statistics clear at S and a log clear at a later flush F are two boundaries. In
       ``log_clear_mid_traffic`` port 2 storms with a full record FIFO of 512, so nearly every record
       emptied at F was made before S, and counting them gives about 1,530 against 1,022 made.
     - major
     - In the upgrade, bit 5 of REG_LOG_CONTROL makes a log clear also clear the class counts and
       PORT_LOG_DROPPED in its flush cycle, and the class counts skip events stamped before the flush
       as the builders do. The release 1.0 configuration keeps its two clears.
     - ``log_clear_mid_traffic`` (storm on one port, trace on the others) and ``log_clear_keep_full``
       (keep mode, full ring), both exact; log unit bench ``joint_keep`` and ``joint_overwrite``
     - fixed in ac21b7c; both tests exact at 88faec5 and failing on the RTL of release 2.0
   * - V2
     - With issues and completions taken inside the card, a card that holds a request 3 us before the
       pins, or swaps two pieces of one ID after a dropped frame, is predicted exactly and passes.
     - major
     - Sequence checks in every top-level test: requests at the pins follow the issue events in order
       and content within the bounds of the specification's "Request delay", and every piece of an
       accepted frame reaches the scoreboard once, in order, with its payload, within 0.6 us.
     - the sequence checks, seen to fail on a card holding one request 3 us (``smoke``) and on two
       swapped pieces after a CRC-dropped frame (``single_id_burst``), runs/sequence_checks.md
     - fixed in 0a8faab
   * - V3
     - The netlist has no issue handshake or scoreboard take, so the monitor does not build and the
       reference has no events.
     - major
     - The model fed from the pins, with its bands, stays as a mode and is used without the monitor.
     - ``make netlist-smoke``; ``smoke_pins_reference`` in the ``ci`` set
     - fixed in 0a7affa; netlist smoke passed on the netlist of 0a7affa (runs/exact_reference.md)
   * - V4
     - In ``reset_core`` and at clock losses, completions that passed their CRC are legally never
       delivered, and an exactly-once check would fail on them.
     - minor
     - Exactly once applies to frames the receive path accepted by the specification's rules (link up
       in the frame's epoch, no core reset, shadow deframer delivers). Each discard is counted by rule.
     - ``reset_core``, ``detection_retrains`` and ``malformed_mid_frame`` with the checks on
     - fixed in 0a8faab; the three pass in both configurations. The SoC model holds its completions
       at its own link loss, so 14 to 24 messages a port are discarded in ``reset_core`` rather than
       the 160 of the failing case.
   * - V5
     - The golden build's mem clock fell to 134.55 MHz on its one seed, and release 2.1 changes the
       mem-domain arbiter in both images.
     - minor
     - ``make golden-seeds`` places and routes the golden build on its committed seed and three others
       in ``make release``, all four reported.
     - the release run's golden seed table
     - fixed in 8f32e6d
   * - T1
     - ``detection`` at f8a3db4 printed port 2 FAULT_DROP tag 36 generation 8 as missed. A FAULT_LATE on
       the same tag and generation, whose request a retrain retired first, took the TIMEOUT of the next
       use of that tag and generation, which was the drop's record.
     - major
     - The score was wrong. Each fault is bound to its request (the newest issue of its tag and
       generation when the SoC model received it) and claims only that request's records.
     - ``score_bound_to_request`` (replays the claim, fails with the old rule)
     - fixed in 86af399; ``detection`` at full length found 13,991 of 13,991 with the exact reference
   * - T2
     - The run at 160 of runs/upgrade_160.md printed port 0 FAULT_LATE tag 216 generation 3, by the same
       claim of a drop whose request met a retrain.
     - major
     - The score was wrong, fixed as T1.
     - ``score_bound_to_request``
     - fixed in 86af399
   * - T3
     - The same run printed port 0 FAULT_CRC_COMPLETION_FRAME tag 215 generation 7. A length word hit
       by a header bit fault reached the card's bad-frame count when the link was already down, so it
       was not counted, and the port retrained once more than the SoC model's clock losses.
     - major
     - The card was wrong. The receiver's bad-frame window compared differences of a 16-bit link word
       count, so the bad frame three back, 65,633 words earlier, looked 97 words away and the port
       retrained against the rule of four bad frames in 256 words. Each bad frame now keeps a
       saturating age in link words.
     - ``bad_frames_far_apart`` (four CRC hits, the fourth 65,558 words after the first; failed on the
       card with one retrain and three CRC errors), runs/completion_frame_miss.md
     - fixed in 2c907db; the test passes in both configurations
   * - W1
     - With the host charged by bytes, 2-word host commands across row ends took the log to 80 % of its
       cap in the memory unit bench, and the specification's cycle budget did not count a step into
       the next row within a command.
     - major
     - The arbiter charges the host by the mem cycles a command can take (its words plus 8, plus 8
       more across a row end) at 22.5 M cycles/s, and the budget counts row ends: 131.6 of 133.3 M
       cycles/s whatever the host's packets.
     - memory unit bench ``host_word`` and ``host_straddle``; ``storm_host_single_words`` at the pins
     - fixed in 2e6f81c and 5be267e; runs/host_cycle_charge.md
   * - W2
     - Seed 3 of a scratch merge missed the core clock at 72.71 MHz in the bus engine: the loop compares
       behind ``stop_now`` gated the enables of about a hundred request registers.
     - minor
     - The request registers load without the stop, which only clears ``issue_full``.
     - engine unit bench and the engine's top-level tests; the release run's seeds
     - fixed in 3a24b64; runs/engine_stop_gate.md
   * - W3
     - The specification gave the request address as detail_b of a MALFORMED record from step 6 of the
       judge. The card of releases 1.0 and 2.0 writes 0.
     - minor
     - The record class table gives 0, the released behaviour, and the exact reference compares it.
     - exact reference in every top-level test
     - fixed in 984613f


Review of release 2.2
=====================

The plan's section on release 2.2 was reviewed from the requirements, the whole plan and the project
at release 2.1 (commit 6e36eb8): the interface manual's sections on the bridge, host packets, flash and
log ring, the specification's register map, flash and record sections, the bridge model and the script
assembler. Nothing was run for the review. Rows X1 to X5 are its findings and row X6 its minor note.
Rows Y1 to Y7 are faults found while release 2.2 was built.

.. list-table:: Review findings of release 2.2
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - X1
     - A lab runs ``serenje run`` on four ports at minimum-size traffic and follows the ring with
       ``serenje log`` from a second shell. The bridge is already claimed by the first process, and a
       socket that took both would mix two response streams that carry no request ID. A fresh reader
       after a core reset reads REG_LOG_RING_SIZE as 21 while a ring of 2^10 keeps its size, and decodes
       stale words outside the ring.
     - major
     - One process owns the card for a session. The simulated card's socket takes one client and
       answers a second with ``B``. ``run`` follows the ring itself and keeps the ring size of its own
       clear.
     - host tests ``four_ports``, ``ring_overwrite``, ``ring_keep``, ``ring_core_reset``; unit tests
       of the socket (busy client) and of the reading loop (REG_LOG_RING_SIZE reading 21 after a core
       reset)
     - fixed in a7ecc43 and 6448669
   * - X2
     - The longest legitimate answer takes about 69 us on the board, so a timeout of 0.1 to 1 s is
       natural, but the bench runs about 10 simulated us per wall second. The timeout fires in mid-packet
       and a resend appends a flash data byte twice, depending on the machine's speed.
     - major
     - Every timeout and poll limit is counted in bridge cycles. The USB transport converts wall time at
       60 MHz and the socket carries the bench's cycle count. The bench advances only while it serves
       the program's wait request, so every result depends on the bytes sent alone.
     - unit tests of the cycle limits (a slow wall clock is no timeout, no resend after one);
       ``loaded_machine`` gives the same ring file, bookkeeping, records, statistics and bench log with
       every core busy, at 2.7 times the wall time
     - fixed in a7ecc43 and 6448669
   * - X3
     - At minimum-size traffic the log writes 1.39 M records/s (22.2 MB/s). Decoding each record as it
       is read in CPython keeps 150 to 250 k records/s, so in overwrite mode about 85 % of the records
       would be lost to REG_LOG_OVERRUN.
     - major
     - The reading loop moves raw 16-byte records to disk and keeps the ring's bookkeeping, and ``log``
       decodes afterwards.
     - the replay of a ring recorded from the simulation: no record lost at 22.2 MB/s, highest rate kept
       90.2 MB/s (runs/host_ring_rate.md)
     - fixed in a7ecc43
   * - X4
     - With MEM_READ A and MEM_READ B in flight, a memory reset during A and one just after A give the
       same first 4,099 bytes, so an 0xEE 0x04 cannot be given to the right packet.
     - major
     - No MEM packet follows a MEM_READ directly: the packet layer sends a REG_READ of REG_MEM_STATUS
       between them, so an 0xEE 0x04 after a read's words is that read's own.
     - unit tests of the packet layer (the inserted read, across calls, the cut read given to its own
       packet); ``memory_reset_inside``, ``memory_reset_between``, ``error_codes``
     - fixed in a7ecc43, and for a MEM_READ that ends a call in 719e6d3 (row Y4)
   * - X5
     - A short simulated image cannot pass a check of the frame count and the closing CRC, and a check
       that passes it would pass a real image cut at a frame boundary, which would be programmed and
       fall back to the golden image at the next power-on.
     - major
     - The image check requires the LFE5U-85F's IDCODE, all 13,294 configuration frames and every CRC of
       the bitstream, the closing one included. The simulated update writes the first two pages, the
       last page and the pointer under ``--short-image``, which the USB transport refuses.
     - unit tests of the image check on update.bin of ``make flash-image`` (release flow) or a small
       LFE5U-85F bitstream (CI), and on truncated and bit-flipped copies; ``flash_update``,
       ``flash_resume``, ``flash_restart``
     - fixed in a7ecc43
   * - X6
     - A closed list of retrain causes (clock loss, bad-frame rule, lost alignment) fails
       ``histogram_retrain``, which retrains port 0 through PORT_CONTROL's retrain bit.
     - minor
     - Commanded retrains, a cleared enable and core resets are causes too, and so are a transmit PLL
       losing lock and a far end that trains.
     - the retrain cause check in every top-level test; ``histogram_retrain``, ``detection``,
       ``detection_retrains`` in both configurations (runs/retrain_causes.md)
     - fixed in 22672ac
   * - Y1
     - The frame receiver counted a frame's body in 5 bits, so a length word of 67, valid by the
       specification, was taken as a frame of four link words. No completion frame is that long, but
       after a false start of length 67 the card kept two frames that the rule of "Receiving frames"
       loses.
     - minor
     - The body count has 6 bits.
     - ``false_start_length_67`` (failed on the 5-bit count in both configurations)
     - fixed in 3d06bcc
   * - Y2
     - After a core reset, REG_LOG_READ and REG_LOG_OVERRUN keep the advance that the merge gave them
       when it took commands that the reset then voided, so a host skips up to 16 records (four
       commands of four) that are still in the ring (record 1,577 of 2,601 in ``ring_core_reset``).
     - minor
     - REG_LOG_READ and REG_LOG_OVERRUN move when a command's last word is handed to the memory port,
       and a command voided before then moves neither (row Z1).
     - ``log_reset_in_write``, ``ring_core_reset``; log unit bench ``reset_in_write``, which counted
       8 records twice on the merge before the fix (runs/log_counts.md)
     - fixed in 1646fd4; ``ring_core_reset`` reads record 1,577 in both configurations, and
       ``log_reset_in_write`` failed on 7b6d106 (REG_LOG_READ skipped 5 records still in the ring)
       and passes on the fix in both configurations (runs/log_reset_counts.md)
   * - Y3
     - Seed 3 of the field upgrade missed the mem clock at 129.94 MHz: the CAL_WRITE state bit of the
       SDRAM controller fanned out to the 32 multiplexers of the start-up data beside the data pins.
     - minor
     - Registered copies of the three start-up data decisions, asserted equal to the state in every
       cycle, the arbiter's encoded choice registered, and the host's row-end test made as its command
       is queued.
     - the release run's seeds of both images; memory unit bench traces equal to those of 6e36eb8
       (runs/mem_domain.md)
     - fixed in 9fc30ad; the later changes moved the placement, and row Y7 gives what limits the mem
       clock now
   * - Y4
     - A MEM_READ at the end of a call whose 0xEE 0x04 arrives more than 256 bridge cycles after its
       words returns the zeros of a cut read as data, and the error is raised only by the next call.
     - minor
     - A REG_READ of REG_MEM_STATUS follows every MEM_READ in the same call, the last one included. The
       read's words are returned only once the status read answers, and an 0xEE 0x04 before that answer
       is the read's own, so no wait is guessed.
     - unit tests of the packet layer (a cut read ending a call with its error 9,000 and 12,000 bridge
       cycles late, a status read behind every MEM_READ); ``memory_reset_inside``,
       ``memory_reset_between``, ``memory_reset_ring_full``, ``error_codes``
     - fixed in 719e6d3
   * - Y5
     - The packet layer cannot send an unknown command byte, and after an 0xEE 0x01 that the card sends
       for one it would stay one response behind.
     - minor
     - ``RawCommand`` sends one byte outside the four commands. An 0xEE 0x01 that arrives for one of the
       four commands answers a byte sent ahead of it, so the layer keeps it as an unassigned error and
       reads the packet's own answer after it.
     - unit tests of the packet layer (a raw byte, command bytes refused, answers after a stray byte);
       ``error_codes`` (a raw byte, then a stray byte written to the transport)
     - fixed in 719e6d3
   * - Y6
     - After the receiver fix, seeds 2 and 3 of the field upgrade missed the core clock at 69.93 and
       74.77 MHz in the log merge: the take decision steered the 22-bit issue count's next value, behind
       the builders' offers and the round-robin choice.
     - minor
     - The take registers its step and the issue count moves on in the next cycle, in which nothing can
       take. An assertion fails a run in which a decision comes within three cycles of a take.
     - log unit bench (16 cases with the assertion); ``tests/run --ci`` in both configurations; the
       release run's seeds (runs/closure_2_2.md)
     - fixed in 3215911
   * - Y7
     - With the core clock met, seeds 1, 3 and 4 of the field upgrade miss the mem clock at 126.17 to
       132.21 MHz on the memory arbiter's pick: its eligibility flops are placed with their clients,
       3 ns of routing from the pick, and on seed 4 the grant reaches a client's pop through 6.61 ns
       of routing. Out of context the pick limits the memory system to 169.64 MHz on seed 3.
     - minor
     - The arbiter registers the first eligible client above the last one and the first of all, and
       grants come six cycles apart (68b536f). The mem-clock flops of the arbiter and the memory ports,
       with the logic that drives them, are boxed below the controller (058ec79). CS# and DQM in bank 8
       keep their own inhibit copy (4209015).
     - arbiter assertions of grant spacing, token debit and response-space reservation; the memory
       unit bench's comparison with release 2.2's order of service and rates; both images on four
       seeds and the memory system out of context on four seeds (runs/closure_2_3.md)
     - fixed in 058ec79. In the release run of 92aee26 both images meet every clock and hold on seeds 1
       to 4 (field upgrade mem 151.75 to 174.31 MHz, golden 158.86 to 167.06 MHz), the memory system
       out of context 191.68 MHz on its worst seed, and ``memory_worst``, ``storm_four_ports``,
       ``storm_host_single_words_full`` and ``host_read_rate`` pass at full length; the host's
       one-word commands reach 1.52 M/s against 1.56 M/s at release 2.2, a drop that was not traced
       (runs/release_2.3.md)


Review of release 2.3
=====================

The plan's section on release 2.3 was reviewed against the project at commit 7b6d106, by reading only.

.. list-table:: Review findings of release 2.3
   :header-rows: 1
   :widths: 5 30 9 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Z1
     - Overwrite mode, a ring of 2^10 full, the log at its cap. The write of records 3,072 to 3,075
       into slots 0 to 3 reaches the SDRAM while those slots still hold unread records 2,048 to 2,051,
       and its done returns about 0.23 us later. A core reset in that window voids the command, and
       the controller can cut the burst. If the counts moved only on the done, REG_LOG_READ would stay
       at 2,048 and the host would file records 3,073 to 3,075, or a torn mix, as 2,049 to 2,051.
     - major
     - REG_LOG_READ and REG_LOG_OVERRUN move when the command's last word is handed to the memory
       port. REG_LOG_WRITTEN, REG_LOG_POINTER and REG_LOG_WRAPS move on the done, so a slot in flight
       is neither unread as its old record nor written as its new one. A reset gives back the commands
       not yet handed over, and the slots of a cut write are counted as overwritten. The review also
       moved REG_LOG_WRITTEN to the handover. That was not done, because it names a cut slot as
       written, and only moving REG_LOG_READ past every older unread record would hide it again.
     - ``log_reset_in_write`` (a core reset between a granted log write and its done),
       ``ring_core_reset`` in both modes, a memory reset with the ring full in overwrite mode; log unit
       bench ``reset_in_write`` (memory resets after writes landed and within bursts), which fails on a
       written count that moves at the handover; the merge's assertions that no done lands on an
       unread record and that REG_LOG_READ reaches the handed count less 2^k within 10 core cycles of
       a handover (runs/log_counts.md)
     - fixed in 1646fd4 and 6bcc0c8. ``log_reset_in_write``, ``log_reset_in_write_keep``,
       ``log_reset_in_burst`` and ``log_memory_reset_full`` failed on 7b6d106 in both configurations
       (REG_LOG_READ skipped 1 to 5 records still in the ring) and pass on the fix; ``ring_core_reset``,
       ``ring_core_reset_keep`` and ``memory_reset_ring_full`` pass in both configurations
       (runs/log_reset_counts.md, runs/host_end_to_end.md)
   * - Z2
     - A USB transport with an 8,192-byte window sends a 1,024-word MEM_READ, a REG_READ and a 1,024-word
       MEM_WRITE together, 4,115 bytes. On a board the card stalls on a full card-to-host buffer while
       the host's write blocks on a full host-to-card buffer, about 1 KB each, until the USB write times
       out. The socket took every byte into unlimited buffers, so a test through it passed.
     - major
     - The bridge model's buffers hold 1,024 bytes each, and socket protocol 2 enforces them: a write
       takes the bytes that fit, with bench time running while the buffer is full, and card bytes leave
       only during a read. Both transports keep a window of 1,024 request bytes. The USB transport runs
       against the bench through a libftdi1 stand-in whose write fails as libftdi1 does when the bench
       takes no byte for 65,536 bridge cycles.
     - ``bridge_buffers`` through both transports in both configurations, and the other end-to-end
       tests through the stand-in; a planted 8,192-byte window fails ``bridge_buffers@usb``
       (runs/host_usb_transport.md)
     - fixed in 1ae5cae and 8cc35a9
   * - Z3
     - A transport with a 2 ms latency timer that asks for 65,536 bytes a read waits at least one
       expiry each time, about four for a ring block, so it reads about 0.5 MB/s against the log's
       22.2 MB/s. A REG_READ limit of 4,362 bridge cycles (73 us) is shorter than one expiry. The bench
       cannot model 2 ms expiries, and the planned rate was measured without the transport.
     - major
     - The transport reads only the bytes still expected, in transfers of eight packets, sets the
       latency timer to 1 ms and ends a wait only when a read past its limit comes back empty, so every
       limit counts one expiry. Its ring-reading rate is measured
       through its own code against a host-only stand-in of the part's packet and latency-timer rules,
       in the release flow's ``host-rates`` step. The reading loop takes REG_LOG_WRITTEN for its next
       pass at the end of each pass, so the stream stops once a pass.
     - ``host-rates`` (runs/host_usb_rate.md); unit tests of the USB transport (reads of the expected
       bytes only, a limit extended to the next empty read)
     - transport fixed in 8cc35a9 and a2fe401. The rate was 15.3 MB/s at best while the reading loop
       stopped the stream twice a pass of 16 blocks. The loop now takes the next pass's REG_LOG_WRITTEN
       in the same call and sends up to 64 blocks a pass (f1aa37a). In the release run of 92aee26 the
       ``host-rates`` step failed, 18.7 MB/s at best, while the stand-in and the replayed card ran
       their own work in the program's thread on the wall clock. With their work taken out of the
       stand-in's clock (15bfacd), the step passed alone from a clean checkout: 22.2 MB/s kept up,
       29.5 MB/s at best, and a transport planted with 64 KB reads kept up with 3.5 MB/s at best
       (runs/release_2.3.md, runs/host_usb_rate.md)

