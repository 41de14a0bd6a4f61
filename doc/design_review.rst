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
