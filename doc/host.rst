==========================
serenje host program
==========================

The host program ``serenje`` is a Python package in ``host/`` of the project. It drives the card
through the USB FIFO bridge or the simulated card, loads descriptor scripts, runs the ports while it
follows the log ring, decodes the records and carries out the field update. It is built in layers:

.. list-table:: Package layers
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Content
   * - ``serenje.transport``
     - byte transports: ``SocketTransport`` for the simulated card, ``UsbTransport`` for the bridge
   * - ``serenje.packets``
     - REG_READ, REG_WRITE, MEM_READ and MEM_WRITE with several packets in flight, and ``CardError``
   * - ``serenje.registers``
     - register map, generated from the RTL package by ``flow/host_registers.py``
   * - ``serenje.records``
     - record decoder, text and JSON formats, ring file reader
   * - ``serenje.script``
     - descriptor script assembler, also used by the top-level tests
   * - ``serenje.ring``
     - log ring reading loop and its bookkeeping
   * - ``serenje.image``
     - bitstream image check
   * - ``serenje.flash``
     - field update through the flash engine
   * - ``serenje.cli``
     - the commands

One process owns the card for a whole session, because the USB device and the simulated card take
one client at a time. This is why ``run`` follows the ring itself instead of leaving it to a second
program. The register map, packet formats and ring rules that the program relies on are given in
the serenje-seq specification (sections "Register map", "Ring, trace and trigger" and "Unread
records") and in the serenje-seq interface manual (sections "Host packets" and "Log ring").

The USB transport has never been run against a board. Its own code runs end to end against the
simulated card through a stand-in for the libftdi1 calls that it makes, and its ring-reading rate is
measured against a second stand-in that applies the bridge part's USB packet and latency-timer rules
(section "What was run"). Every figure below comes from the simulated card, a stand-in or a replayed
ring.


Installing
==========

The program needs Python 3.11 and its standard library. It runs from the checkout with
``PYTHONPATH=host python3 -m serenje``, which is how the tests call it, or is installed with
``python3 -m pip install --no-build-isolation -e host``, which gives the ``serenje`` command. The USB
transport loads ``libftdi1.so.2`` (Debian package ``libftdi1-2``) through ctypes, or the library named
by ``SERENJE_FTDI_LIBRARY`` in its place, and the user must have access to the USB device. The bridge
must be configured for FIFO mode in its own EEPROM, because the program only selects the synchronous
FIFO bit mode.

After a change to ``rtl/pkg/serenje_pkg.sv`` the register map is written again with
``flow/host_registers.py``. CI runs ``flow/host_registers.py --check``, which prints the difference
and fails when the committed map is not what the package gives, or when the package cannot be parsed.
Every register offset, bit field, flash command and REG_VERSION value that the program uses comes from
that map.


Connecting
==========

Every command takes the card options ahead of the command name.

.. list-table:: Card options
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Effect
   * - ``--socket PATH``
     - the simulated card at the Unix socket PATH (also ``SERENJE_SOCKET`` in the environment)
   * - ``--usb``
     - the USB bridge through libftdi1, interface A, synchronous FIFO mode
   * - ``--serial S``
     - the USB bridge with serial number S
   * - ``--usb-id VID:PID``
     - USB vendor and product ID in hexadecimal, ``0403:6014`` by default
   * - ``--timeout-cycles N``
     - limit of every response wait in bridge cycles, in place of the limits derived below

A second client of the simulated card is refused with ``CardBusy``. Every timeout and poll limit is
counted in bridge cycles of 60 MHz. The socket carries the bench's own bridge-cycle count, so a slow
simulation never looks like a lost packet, and the USB transport converts wall time at 60 MHz, or takes
the bench's count from the stand-in when it runs against the simulated card. A timeout raises
``TransportTimeout`` and nothing is sent again.

Packets
-------

The card executes packets strictly in order and finishes each before it starts the next, so a few
packets in flight are enough to keep the bridge bus busy. The program keeps at most 8 packets in
flight. The request bytes sent ahead of the packet being answered stay within the transport's window,
and the responses due stay within two MEM_READ blocks of 1,024 words (8,258 bytes).

Both transports have a window of 1,024 bytes (``HOST_TO_CARD_BYTES`` in ``serenje.transport``), the
size of the bridge part's host-to-card buffer. The card takes no request while its response waits on a
full card-to-host buffer, so a write of more bytes than the buffer holds, with a response still unread,
blocks the program and stalls the card for good. The packet being answered is always sent whole,
because every response before it has then been read, which lets a MEM_WRITE of 4,103 bytes through.

The limit of each response is derived from its length and the card's known latencies. It is counted
from the end of the previous response, because that is when the card starts the packet.

.. list-table:: Response limits in bridge cycles
   :header-rows: 1
   :widths: 30 70

   * - Packet
     - Limit
   * - REG_READ, REG_WRITE
     - request bytes + 4,096 (register bus, then ``0xEE 0x03``) + response bytes + 256
   * - MEM_READ, MEM_WRITE
     - 2 x (request bytes + response bytes) + 16,384 (the controller's 200 us restart after a memory reset) + 256

A 1,024-word MEM_READ therefore has 24,848 cycles against the 4,100 that it takes at one byte a
cycle, and a register packet has 4,362. On USB every limit is in effect one latency-timer period
longer, because bytes that the card sent in time can wait that long in the part.

USB transport
-------------

The USB transport opens interface A of the bridge, selects the synchronous FIFO bit mode, sets the
latency timer to its shortest, 1 ms (60,000 bridge cycles), and purges both buffers. It writes every
request batch with one ``ftdi_write_data`` call, which returns only when the part has taken every byte.
It reads only the bytes that the packet layer still expects, at most 4,096 a call, because a read of
more than the card will send ends only at the next latency-timer expiry. For the same reason, libftdi1
asks the part for 4,096 bytes (eight packets) a transfer, which a continuous stream fills without
waiting for an expiry. A wait ends only when a read past its limit comes back empty, which the part
makes happen at an expiry, so neither bytes held in the part nor a host descheduled past the limit end
it early.

The packet layer keeps two ring blocks in flight within a call, so the card-to-host stream does not
stop between blocks. It stops at the end of each call, where the last response's tail waits for one
expiry (section "What was run").

Errors
------

Each ``0xEE`` response is raised as ``CardError`` with its code, its cause and the packet. A MEM_READ
cut by a memory reset sends its words and then ``0xEE 0x04``, and a MEM packet refused right after it
could send the same bytes. The program therefore sends a REG_READ of REG_MEM_STATUS behind every
MEM_READ, in the same call, so the last packet of a call is never a MEM_READ. A register packet never
answers ``0x04``, so an ``0xEE 0x04`` between a read's words and the status read's answer is always the
read's own. The program waits for that answer within the status read's limit plus 16,384 bridge cycles
and the transport's latency allowance, so a late error code needs no guessed wait. The read's
``CardError`` carries the words received, and the zeros of a cut read are never returned as data. The
status read's own answer is not returned to the caller.

``RawCommand(byte)`` sends one byte that is none of the four commands, and the card answers
``0xEE 0x01``, which is returned or raised as that packet's ``CardError``. A command byte is refused on
the host with ``ValueError``. The card skips an unknown byte and takes the next byte as a command, so
an ``0xEE 0x01`` that arrives for one of the four commands answers a byte sent ahead of it by other means.
The program then reads that packet's own answer, which follows, and keeps the stray error in
``Card.unassigned``. A call that raises errors raises it after those of its packets, and the next call
gets its own answers. A stray byte that happens to be a command byte cannot be realigned, because the
card then takes the bytes after it as that command's fields.


Descriptor scripts
==================

A script gives each port's descriptors under a ``port P base ADDRESS`` line, one descriptor a line.
A descriptor is an op followed by ``field=value`` tokens, fields left out are 0, and ``#`` starts a
comment. Numbers are decimal or carry a ``0x`` prefix. The base is an SDRAM word address that must be
a multiple of 8 and must leave the script below the log ring at ``0x80_0000``. The descriptor format
is given in the specification, section "Descriptors".

.. list-table:: Descriptor ops and fields
   :header-rows: 1
   :widths: 22 78

   * - Token
     - Meaning
   * - ``end``, ``read``, ``write``, ``loop``, ``fence``, ``delay``
     - op (0 to 5)
   * - ``count``
     - requests, loop passes or delay cycles (word 1)
   * - ``length``
     - request length field, 0 to 15
   * - ``id``, ``ids``
     - first ID and the number of IDs, 1 to 16
   * - ``mode``
     - ``linear`` or ``random`` addresses
   * - ``gap``
     - cycles between requests, below 2^14
   * - ``base``, ``stride``, ``seed``
     - address base, stride and payload seed (words 2 to 4)
   * - ``body``
     - descriptors in the loop body (word 5)

An example for one port follows.

.. code-block:: text

   port 0 base 0x1000
   write count=32 length=3 id=0 ids=4 base=0x10000 stride=4 seed=0x5eed0100
   read count=32 length=3 id=4 ids=4 base=0x10000 stride=4 seed=0x5eed0100
   loop count=2 body=1
   end

``python3 -m serenje.script SCRIPT OUTPUT.words`` writes the assembled words in the form the
testbench reads, and an error is reported as ``NAME:LINE: reason``.


Commands
========

.. list-table:: Commands
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Effect
   * - ``info [--json]``
     - REG_VERSION, the image that runs, REG_BOOT and a fallback to the golden image, memory, log and link state
   * - ``load SCRIPT``
     - assembles the script, writes and reads back each port's words and sets PORT_SCRIPT_BASE
   * - ``run [options]``
     - sets up and starts the ports and follows the ring until they stop, see below
   * - ``log FILE [--format text|json|detail] [--port P] [--class NAME]``
     - decodes a ring file, offline
   * - ``stats [--format text|json] [--ports LIST] [--histograms] [--clear]``
     - reads the statistics of the ports, and with ``--clear`` then sets the statistics clear (bit 2 of REG_CONTROL)
   * - ``flash UPDATE.bin POINTER.bin [--short-image] [--restart]``
     - field update of the update slot and the boot pointer
   * - ``reg read ADDRESS``, ``reg write ADDRESS VALUE``
     - one register access, where ADDRESS is a number, a name such as ``REG_VERSION`` or a port register such as ``PORT_STATUS:2``
   * - ``reset core|memory [--limit-cycles N]``
     - sets bit 0 or bit 1 of REG_CONTROL and waits for REG_ID or for memory ready

The program reads REG_VERSION first and offers only what the running image has. Histograms and the
joint clear (bit 5 of REG_LOG_CONTROL) are used when bit 0 of REG_VERSION is set. Every build of the
release 1.0 configuration reads version 1 with bit 0 clear and is treated alike, whatever its minor
version (``0x0001_0000`` in the released golden image, ``0x0001_0300`` in release 2.3 and
``0x0001_0400`` from release 2.4). In the release 1.0 configuration, which includes the golden image,
``run`` clears with the statistics clear and a plain log clear, and ``stats --histograms`` is refused. Every command exits with status 1 and a message that
names the error when anything fails.

Running
-------

``run`` owns the card for its session. It loads the script when one is given, writes the port
settings while the ports are idle, enables the links and waits for ``link_up``, writes the ring size
and clears the log, then starts the ports and follows the ring. The run ends when every started port
has stopped (``running`` low), or at ``--duration-cycles``, after which the ports are stopped and
followed until ``running`` falls. The ring is followed for the port timeout and quarantine plus 30 us
more, because late copies land until then, and is then read until REG_LOG_WRITTEN stands still over
600 bridge cycles.

.. list-table:: Options of run
   :header-rows: 1
   :widths: 30 18 52

   * - Option
     - Default
     - Effect
   * - ``--script SCRIPT``
     - none
     - loads the script first, and its ports are run unless ``--ports`` is given
   * - ``--ports LIST``
     - the script's
     - ports to run, such as ``0,2`` or ``0-3``
   * - ``--outstanding N``
     - 160 or 128
     - PORT_OUTSTANDING_LIMIT, 160 when REG_VERSION bit 0 is set
   * - ``--timeout CYCLES``
     - 1,500
     - PORT_TIMEOUT in core cycles
   * - ``--quarantine CYCLES``
     - 3,000
     - PORT_QUARANTINE in core cycles
   * - ``--sample-shift K``
     - 6
     - PORT_SAMPLE_SHIFT
   * - ``--trace``
     - off
     - sets trace enable (PORT_CONTROL bit 4)
   * - ``--trigger-mask MASK``
     - 0
     - PORT_TRIGGER_MASK of every port, and arms the trigger when not 0
   * - ``--post-count N``
     - ``0x10_0000``
     - REG_LOG_POST_COUNT, written with a trigger mask
   * - ``--ring-size K``
     - 21
     - REG_LOG_RING_SIZE for the run's own clear
   * - ``--keep``
     - off
     - keep mode (REG_LOG_CONTROL bit 4)
   * - ``--duration-cycles N``
     - none
     - bridge cycles after the start at which the ports are stopped
   * - ``--link-cycles N``
     - 120,000
     - limit for ``link_up`` after the enable
   * - ``--stop-cycles N``
     - 1,200,000
     - limit for ``running`` to fall after a stop
   * - ``--output FILE``
     - ``serenje.ring``
     - raw ring file, with its bookkeeping in FILE.json

At the end ``run`` prints the records read, overwritten and written, the losses counted by the card
and each port's stop reason, and fails when the ring does not reconcile or a port still runs.

Reading the log
---------------

The reading loop keeps its own copy of the ring size, taken from REG_LOG_RING_SIZE right after the
run writes it. A core reset returns that register to 21 while the ring keeps its size until the next
log clear, and REG_LOG_WRITTEN and REG_LOG_READ keep counting, so the loop carries on across it.
The time stamps restart at 0 after a core reset, and the MARK with reason 1 shows where.

Each pass takes REG_LOG_WRITTEN, unwraps its 22 bits and reads the complete records in MEM_READ
blocks of up to 1,024 words. A block starts on a record, ends at the next multiple of 256 records
where it can and never crosses the end of the ring. Each block is followed by a REG_READ of
REG_LOG_READ and a REG_WRITE of the new count. Records of the block below the value of that
REG_READ were written over while the block was read, and are dropped and counted as overwritten. Up to 64 blocks
are sent in one pass, and the pass ends with a REG_READ of REG_LOG_WRITTEN that the next pass starts
from, so a pass is one call and the card-to-host stream stops once a pass. The loop only moves raw records to disk and keeps the bookkeeping, and decoding
is done afterwards by ``log``.

A memory reset during a block gives ``CardError`` 0x04 on its MEM_READ. The loop then waits for
REG_MEM_STATUS ready, sets REG_LOG_READ back to the first record of the failed block, because the
counts of that block and of the blocks after it were already written, and reads the block again.
The records of the ring are kept through a memory reset, so nothing is lost unless the ring came
within one pass of full during the restart. Records that the card overwrote in that time are counted
as overwritten by the program only, and REG_LOG_OVERRUN does not count them. REG_LOG_DROPPED counts
the records that the reset voided, which never reach the ring. In the reading loop a register
packet answered ``0x03`` during a long core reset is sent again after 2,048 bridge cycles, at most 8
times.

The reading loop takes its clock from the caller and uses the transport's by default. Its unit tests
replay a recorded or generated ring through a replay transport on a clock of their own, which moves only
with the bytes that the bridge carries (one a bridge cycle) and with the loop's own waits, so their
verdicts never depend on the load of the machine. The rate itself is measured on the wall clock by
``tests/host/unit/ring_rate.py``, alone and outside the unit tests and CI. It prints the highest rate
kept up with and fails when the loop loses records at 22.2 MB/s, and its figures are kept in the run
record of the reading loop's rate. The log writes 22.2 MB/s at minimum-size traffic
(specification, section "Unread records"), and the loop must keep up with that. In overwrite mode a
log that outruns the bridge for longer than the ring lasts loses records from the oldest end, which
the program counts as overwritten. Keep mode keeps them instead and counts the new records in
REG_LOG_OVERRUN.

.. list-table:: Ring file bookkeeping (FILE.json)
   :header-rows: 1
   :widths: 26 74

   * - Key
     - Meaning
   * - ``version``, ``boot``
     - REG_VERSION and REG_BOOT at the start
   * - ``ring_size``
     - k of the run's own log clear (the program's copy, never read again)
   * - ``mode``
     - ``"overwrite"`` or ``"keep"``
   * - ``first_index``
     - record number of the first record in the file (0 after the run's clear)
   * - ``written``
     - records written since the clear, unwrapped from REG_LOG_WRITTEN's 22 bits
   * - ``read``
     - records in the file
   * - ``overwritten``
     - records passed over because the card overwrote them before they were read
   * - ``gaps``
     - list of ``[first_record_number, count]`` for the overwritten records
   * - ``overrun``
     - REG_LOG_OVERRUN at the end
   * - ``log_dropped``
     - REG_LOG_DROPPED at the end
   * - ``port_log_dropped``
     - list of the four PORT_LOG_DROPPED at the end
   * - ``start_cycles``, ``end_cycles``
     - transport cycle counts
   * - ``recoveries``
     - each failed block read again, with its bridge cycle, error code, first record and records lost
   * - ``complete``
     - false when the run failed, so that the file holds only what was read before the error

The raw ring file holds the records as read, 16 bytes each (words 0 to 3, each little-endian, word 0
first), in record-number order and nothing else. written = read + overwritten must hold at the end,
and ``run`` checks it.

Reconciling
-----------

After a joint clear every record is accounted with traffic running. For every port and class, the
records of that class in the ring file plus those counted in the drop counts (the ports'
PORT_LOG_DROPPED, REG_LOG_DROPPED and REG_LOG_OVERRUN) equal the port's count of the class
(specification, section "Unread records"). For TRACE the count includes the candidates that sampling
leaves out, so the equality holds at SAMPLE_SHIFT 0. In overwrite mode a few records can be counted
both as read and in REG_LOG_OVERRUN, which the interface manual bounds in section "Where requests
meet". In the release 1.0 configuration the statistics clear and the log clear are two boundaries,
and the equality holds only when no event is made between them, as with ports that have not started.

Decoded records
---------------

``log FILE --format text`` writes one record a line with its fields in this order, decimal unless
shown.

.. code-block:: text

   INDEX CLASS port=P primary=B op=O tag=T gen=G id=I epoch=E offset=F time=T detail_a=0xXXXXXXXX detail_b=0xXXXXXXXX

``--format json`` writes one object a line with the keys ``index``, ``class`` (name), ``code``,
``port``, ``primary``, ``op``, ``tag``, ``gen``, ``id``, ``epoch``, ``offset``, ``time_stamp``,
``detail_a`` and ``detail_b``, all integers but the name. ``--format detail`` appends to the text line
the details named by class.

.. list-table:: Details by class
   :header-rows: 1
   :widths: 30 35 35

   * - Class (code)
     - detail_a
     - detail_b
   * - TRACE (0), LATE (8)
     - request address
     - latency in core cycles
   * - UNEXPECTED_TAG (1), MALFORMED (12)
     - header word, or 0 for a malformed frame
     - 0
   * - DUPLICATE (2), STALE_EPOCH (3), GAP_OVERRUN (4), ORDER (5), BAD_STATUS (7)
     - header word
     - request address, or 0 for some STALE_EPOCH
   * - MISCOMPARE (6)
     - received word
     - expected word
   * - TIMEOUT (9)
     - request address
     - PORT_TIMEOUT in cycles, and the time stamp is the deadline
   * - RETRAIN (10)
     - request address
     - 0
   * - REPAIR_FAILED (11)
     - request address
     - 0, or 4 after the fourth cut
   * - MARK (13)
     - reason: 1 core reset, 2 trigger, 3 log clear
     - for a trigger the triggering port, or 4 for the host


Statistics and histograms
=========================

``stats`` reads each port's counters, the class counts, the latency statistics of every ID and
direction and, with ``--histograms`` in the field upgrade, the 512 bins. Reading SUM_LOW latches
SUM_HIGH of its set, so the two are read in that order. With clear on read set in
PORT_HISTOGRAM_CONTROL a bin read empties the bin. The text format gives one value a line as
``port P NAME VALUES...``.

.. list-table:: Statistics text
   :header-rows: 1
   :widths: 40 60

   * - NAME
     - Values
   * - ``issued``, ``completed``, ``outstanding``, ``crc_errors``, ``retrains``, ``log_dropped``,
       ``frames``, ``statistics_lost``, ``epoch``
     - one value
   * - ``class``
     - code, count (codes 0 to 15)
   * - ``latency``
     - id, op, min, max, sum, count (every id 0 to 15 and op 0 to 1)
   * - ``histogram``
     - bin, count (bins 0 to 511, field upgrade only)

``--format json`` writes one object a port with the key ``port`` and the same names, where each
many-valued name holds a list of the rows above. A latency set that has counted nothing reads MIN
``0xFFFF_FFFF``.


Field update
============

``flash UPDATE.bin POINTER.bin`` takes the two files of ``make flash-image`` and follows the five
update steps of the specification, section "Update". The image is checked on the host before
anything is erased, which is step 3 taken first, so a refused image leaves the flash untouched. The
program then works only on the update slot at ``0x50_0000`` and the boot pointer at address 0.

#. Resume (the default) reads each 4 KB sector of the slot that the image covers, leaves the sectors
   that already match, programs those that are erased and erases and programs the others. With
   ``--restart`` every 64 KB block that the image covers is erased first. Pages that are all ``0xFF``
   are never programmed.
#. Every page is read back and compared with the image.
#. The image check below has passed.
#. The pointer unlock bit of REG_BOOT is set, the pointer sector is erased, the unlock is seen
   cleared, set again, and ``pointer.bin`` is programmed. A resume leaves a pointer that already
   matches.
#. The pointer is read back.

A refused command (REG_FLASH_STATUS bit 1) is reported with its opcode and address. Status polls are
limited in bridge cycles, to 5 ms for a page program, 0.4 s for a 4 KB erase and 3 s for a 64 KB
erase. The pointer file must be a 58-byte jump command to the update slot.

.. list-table:: Image check
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Failing case
   * - size
     - more than the 4 MB slot
   * - lead page
     - ``update.bin`` does not begin with 256 bytes of ``0xFF`` (``flash`` only, since a bare bitstream has none)
   * - header and preamble
     - no ``FF 00`` header after the lead page, or no preamble ``0xFFFF_BDB3``
   * - commands
     - a command byte that the format does not define, a compressed image (``LSC_PROG_INCR_CMP``), or a command after ``ISC_PROGRAM_DONE``
   * - VERIFY_ID (``0xE2``)
     - missing, or an IDCODE other than the LFE5U-85F's ``0x4111_3043``
   * - LSC_PROG_INCR_RTI (``0x82``)
     - missing, a frame count other than 13,294, or an image that ends inside the frames
   * - frame CRCs
     - any of the 13,294 frame CRCs does not match
   * - CRC-checked commands
     - the CRC after ISC_PROGRAM_USERCODE (``0xC2``) or after any EBR_ADDRESS (``0xF6``) and LSC_EBR_WRITE (``0xB2``) with its CRC bit set does not match
   * - closing CRC
     - a command before ISC_PROGRAM_DONE (``0x5E``) that no CRC covers, or no ISC_PROGRAM_DONE

The CRC is CRC-16 with polynomial ``0x8005``, no reflection and initial value 0, over every byte
since the last check or LSC_RESET_CRC, padding bytes included. The two words of room after the
frames are outside it while they hold ``0xFF``. These encodings are those of the Project Trellis
bitstream documentation. The check runs alone with ``PYTHONPATH=host python3 -m serenje.image FILE``.
At commit 007320a it passed the ``update.bin`` of the release 2.1 build of ``make flash-image``
(2,157,463 bytes) with 13,294 frames, 99 EBR blocks and 13,394 matching CRCs.

``--short-image`` is for the simulated card only, because a whole image takes days to program in
simulation. It writes only the lead page, the header page and the last page of ``update.bin`` and
then the pointer, and it replaces the whole-image check by checks of the length, the erased lead
page and the header page. The USB transport refuses it with an error, since the slot would then hold
an image that cannot boot.

Fallback to the golden image
----------------------------

Bit 0 of REG_BOOT reads 1 only in the golden image. When ``info`` reports a fallback, the device did
not load the image that the boot pointer names, so the update slot or the pointer is incomplete or
damaged. Run ``flash`` again with the same files, and with ``--restart`` if a resume does not help.
The golden image is the release 1.0 configuration, so histograms and the joint clear are not offered
until the card boots the field upgrade again at the next power-on or PROGRAMN. The golden image and
the jump table cannot be changed from a running image.


What was run
============

The commands were run against the simulated card of the top-level testbench in host-driven mode, by
the end-to-end tests of ``tests/host/run``. Each test decodes the program's ring file and statistics,
and the bench judges every record, count and drop against its exact reference, checks the gaps after
every reset and compares PORT_FRAMES and PORT_STATISTICS_LOST. In the ``host-tests`` step of the release
run of commit 92aee26 (``tests/host/run --full``), all 51 end-to-end runs passed, 16 of them through the
USB transport, together with the 190 unit tests. ``ring_core_reset`` fails on the log of release 2.2 in
both configurations, because REG_LOG_READ passed over records that were still in the ring (run record
of the host program against the simulated card). CI runs a subset of the end-to-end runs, the ``ci``
lines of ``tests/host/e2e/tests.list``.

.. list-table:: End-to-end tests
   :header-rows: 1
   :widths: 34 66

   * - Test
     - What it runs
   * - ``four_ports``
     - four ports with SoC faults and bridge refusals while ``run`` follows the ring
   * - ``ring_overwrite``, ``ring_keep``
     - a ring of 2^10 wrapping with traffic running, in both ring modes
   * - ``ring_core_reset``, ``ring_core_reset_keep``
     - the same ring across a core reset that the bench forces, in both ring modes
   * - ``memory_reset_inside``, ``memory_reset_between``
     - a memory reset within a ring read and between two
   * - ``memory_reset_ring_full``
     - a memory reset that the bench forces with the ring of 2^10 full in overwrite mode
   * - ``statistics``
     - ``stats`` with the histograms (field upgrade) against the reference
   * - ``flash_update``, ``flash_resume``, ``flash_restart``, ``flash_pointer_resume``, ``flash_read_back``
     - the short update, an update cut in the last slot page and resumed or restarted, a cut pointer
       resumed, and a page that reads back wrong
   * - ``flash_refusals``
     - the engine's refusals of golden, jump table and locked pointer writes, reported as refusals
   * - ``error_codes``
     - each error code 0x01 to 0x05 with its cause, and the next packet answered normally
   * - ``loaded_machine``
     - one session run twice, once with every core busy, with the same outputs byte for byte

Every test runs in both configurations except ``loaded_machine``, and ``bridge_buffers`` sends a
1,024-word MEM_READ, a REG_READ and a 1,024-word MEM_WRITE in one call, which fills the host-to-card
buffer while a response is due. In CI the ``ci`` set of ``tests/host/e2e/tests.list`` runs. ``run``
leaves trace disabled unless ``--trace`` is given, so the memory reset tests give it to make enough
records for their ring reads. The update of a whole image
and the timing of a real flash part have not been run.

Through the stand-ins
---------------------

The USB transport's own code runs against the simulated card through ``libftdi1-standin.so``, a C
library that ``tests/host/run`` builds from ``tests/host/ftdi/standin.c``. It exports the libftdi1 calls
that the transport makes, with libftdi1's signatures, and serves them from the bench's socket. A test
listed as ``NAME@usb`` runs the commands with ``--usb`` and ``SERENJE_FTDI_LIBRARY`` naming the stand-in,
which finds the bench at ``SERENJE_SOCKET``. The stand-in also exports three calls of its own, which
the transport takes as its clock, its idle wait and the harness's control commands, so a verdict
depends on the bytes sent alone. The transport allows ``--short-image`` only through the stand-in.

.. list-table:: What each stand-in models
   :header-rows: 1
   :widths: 28 36 36

   * - Behaviour
     - Bench stand-in
     - Rate stand-in
   * - 1,024-byte buffers, a write that blocks while the host-to-card buffer is full
     - yes, in the bridge model
     - the card-to-host buffer is not modelled, because the USB side is the slower
   * - write timeout
     - 65,536 bridge cycles without a byte taken, in place of libftdi1's 5 s
     - not reached
   * - packets of 510 data bytes at up to 40 MB/s
     - no, bytes leave the buffer during a read at once
     - yes
   * - latency timer
     - a read returns short once a whole period (60,000 bridge cycles at 1 ms) brings no byte
     - a short packet at each expiry since the last packet sent
   * - transfers of ``READ_CHUNK`` bytes ended by a short packet
     - no
     - yes
   * - card
     - the top-level testbench
     - a ring replayed by ``tests/host/unit/replay.py`` at 37 bridge cycles a packet and one byte a cycle

Every ``@usb`` test of ``tests/host/run --full`` passed in both configurations at commit 8cc35a9 or on
its transport, and a window of 8,192 bytes planted in a copy of the package failed ``bridge_buffers@usb``
(runs/host_usb_transport.md). Against the rate stand-in, the transport keeps up with the 22.2 MB/s of
minimum-size traffic, and with 29.5 MB/s at best, in the release flow's ``host-rates`` step at commit
15bfacd (runs/host_usb_rate.md). The rate stand-in and the replayed card run in the program's
thread, so their own work is taken out of the clock that they and the log's rate follow, as a part and
a card would work beside the program; their waits for a packet's moment stay in it. A write costs
nothing in the rate stand-in. The stream stops once a pass, at the end of its call, and that stop
waits one expiry of 1 ms.

The USB transport has not run against a board, the real libftdi1, libusb or the kernel's USB stack, and
the part's own timing (USB transfer turnaround, microframes, its FIFO clock) is not modelled by either
stand-in. The bench's expiries cost card time as a board's do, so a USB run needs one more millisecond
of simulated time for every MEM_READ that ends a call, and the harness gives every USB session 8 ms
more than the socket one.

