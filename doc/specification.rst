=========================
serenje-seq specification
=========================

serenje-seq is the production image of a four-port SoC transaction sequencer on an LFE5U-85F-8BG381
(83,640 LUT4, 208 DP16KD, 4 PLL, 205 user I/O). Each port drives one bus domain of the SoC under test
over a source-synchronous LVDS link, keeps up to 128 requests outstanding, regenerates the
expected data of each read from its address and seed, and judges every completion as it lands.
Descriptor scripts and the completion log share one 64 MB SDR SDRAM. A host reaches the registers,
the SDRAM and the configuration flash through a USB FIFO bridge.

This document is the project's authority. The formats named here are declared in
``rtl/pkg/serenje_pkg.sv``, and the tables below give the same layouts bit for bit. What is seen at
the pins is given in the interface manual, and the pin and bank assignment in
the document titled "Pin and bank plan".


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - Clock
     - Frequency
     - Source
     - Logic
   * - osc
     - 25 MHz
     - oscillator on the GPLL input pin in bank 7
     - PLL reference, power-on reset, reset sequencing
   * - tx_eclk_l, tx_eclk_r
     - 200 MHz
     - CLKOP of PLL_L and PLL_R (VCO 800 MHz), ECLKSYNCB in each LVDS bank
     - ODDRX2F of the transmit pairs
   * - tx_sclk_l, tx_sclk_r
     - 100 MHz
     - CLKOS of the same PLL, 1.406 ns after CLKOP (clock and reset plan)
     - transmit framing, CRC, transmit FIFO read side
   * - rx_eclk[p]
     - 200 MHz
     - forwarded clock of port p on a PCLK pin, ECLKSYNCB
     - IDDRX2F of the receive pairs
   * - rx_sclk[p]
     - 100 MHz
     - CLKDIVF (divide by 2) of rx_eclk[p]
     - lane alignment, deskew, framing, CRC, receive FIFO write side
   * - mem
     - 133.33 MHz
     - CLKOS2 of PLL_L
     - SDRAM controller, arbiter, command, write-data and read-data pins
   * - mem_forward
     - 133.33 MHz
     - CLKOS3 of PLL_L, phase set by the SDRAM budget
     - ``sdram_clock`` only
   * - core
     - 75 MHz
     - PLL_C (VCO 600 MHz)
     - engines, scoreboards, logs, statistics, register bus, training control, flash engine
   * - bridge
     - 60 MHz
     - clock output of the USB FIFO bridge on a PCLK pin in bank 1
     - FIFO pins, packet parser, host DMA

Each transmit side takes its 100 MHz clock from a PLL output instead of a divider, because the four
receive clocks need all four CLKDIVF of the device. The two receive clocks of one side use ECLK0 in one
bank and ECLK1 in the other, because CLKDIV_x0 takes only ECLK0 and CLKDIV_x1 only ECLK1.

A unit port that runs on a divided clock is given that divided clock itself at the boundary, never the
fast clock with an enable. The gearing cells therefore receive both clocks of their pair. ODDRX2F gets
tx_eclk and the tx_sclk of the same PLL, and IDDRX2F gets rx_eclk and the rx_sclk from the CLKDIVF of
that same edge clock. The first and last fabric registers at each gearing boundary are on the sclk.

.. list-table:: Clock of each unit's ports
   :header-rows: 1
   :widths: 24 38 38

   * - Unit
     - Ports
     - Internal domains
   * - lvds_port (per port)
     - core for all stream, control and status ports. Transmit pins are driven by ODDRX2F (tx_eclk) and
       receive pins enter IDDRX2F (rx_eclk).
     - tx_sclk of its side, rx_sclk of its port
   * - bus_engine, scoreboard, log_builder, statistics (per port)
     - core
     - none
   * - log_merge, register bus, flash engine
     - core (flash pins through USRMCLK and the bank 8 pins)
     - none
   * - memory unit (controller, arbiter)
     - core for the five core clients, bridge for the host DMA client, mem for the SDRAM pins
     - mem, mem_forward
   * - bridge
     - bridge for the FIFO pins, core for the register bus master
     - bridge
   * - clocks and resets
     - osc
     - one reset synchroniser per domain

Each crossing between two of these clocks goes through one of the project's cells in ``rtl/cdc/``
(``reset_sync``, ``bit_sync``, ``pulse_sync``, ``value_sync``, ``async_fifo``, ``commit_fifo``), and a
script lists the crossings from them. mem_forward has no data path, because it only drives
``sdram_clock`` through an ODDRX1F with constant inputs.


Link
====

Each direction of a port has four data lanes and a forwarded clock at 400 Mb/s a lane (200 MHz DDR),
1.6 Gb/s raw. The transmitter launches data and clock edge-aligned from ODDRX2F on one ECLK. The
receiver takes the forwarded clock to ECLKSYNCB and CLKDIVF and centres each lane with a DELAYF of its
lane.

Link words and lanes
--------------------

The link carries one 16-bit link word ``w[15:0]`` per sclk cycle (100 MHz) in each direction. Lane k
carries the nibble ``w[4k+3:4k]``, most significant bit first in time. A 32-bit word goes as two link
words, the upper half first.

Frames
------

A frame is a length word, a 32-bit header, up to eight messages and a CRC-16 word. The length word and
the CRC word are one link word each.

.. list-table:: Length word (``length_word_t``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:8
     - check
     - ``length_check(length)``, a CRC-8 of the length field (polynomial 0x07, initial value 0xFF,
       most significant bit first)
   * - 7:0
     - length
     - number of link words that follow: 2 header words, the message words, 1 CRC word

A valid length is odd and lies between 3 and 67, because a frame has two header link words, two
link words per 32-bit message word and one CRC word. The check byte and the length byte together have a
minimum Hamming distance of 4 over all 256 lengths. All errors of one to three bits in a length word
are detected. Examples: length 3 gives ``0xFA03``, length 67 gives ``0x3D43``.

.. list-table:: Frame header (``frame_header_t``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - kind
     - ``FRAME_DATA`` (0), ``FRAME_READY`` (1), ``FRAME_READY_ACK`` (2)
   * - 27:24
     - count
     - number of messages, 0 to 8
   * - 23:20
     - epoch
     - link epoch of the sender
   * - 19:16
     - reserved
     - sent as 0
   * - 15:0
     - credit
     - cumulative request count, see `Credits and the request pool`_

The CRC-16 uses the polynomial 0x1021 with initial value 0xFFFF, most significant bit first and no
final inversion (``crc16_word``). It covers the length word, the two header link words and all
message link words, and is sent as the last link word of the frame. The polynomial is (x + 1) times a
primitive polynomial of degree 15. It detects any odd number of bit errors and any double error within
32,767 bits. The longest frame is 68 link words, of which 67 (1,072 bits) form the CRC code word,
so the CRC has Hamming distance 4 at all frame lengths.

The frame body carries at most eight messages and 64 payload bytes. The longest frame holds eight write
requests with 16 payload words between them (8 x 2 + 16 = 32 message words, 64 link words), which with
the length word, header and CRC gives the 68 link words of ``MAX_FRAME_LINK_WORDS``. A completion frame
is at most 52 link words (eight headers and 16 payload words).

An idle frame is a ``FRAME_DATA`` frame with count 0 and is 4 link words long. In epoch 1 with credit 0
it is ``FA03 0010 0000 B41F``. A sender packs the messages that are waiting when it starts a frame and
never waits to fill one. When nothing waits, it sends idle frames, which carry the credit count and keep
the receiver's monitors fed.

Messages
--------

Each message starts with a 32-bit header whose top two bits give its type (``MESSAGE_REQUEST`` = 01,
``MESSAGE_COMPLETION`` = 10). A request header is followed by the word address and, for a write, by
length + 1 payload words. A read completion header is followed by length + 1 payload words. A write
acknowledgement is a completion header alone, with length 0.

.. list-table:: Request header (``request_header_t``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - message
     - ``MESSAGE_REQUEST``
   * - 29
     - op
     - ``OP_READ`` (0) or ``OP_WRITE`` (1)
   * - 28:25
     - length
     - number of words minus 1 (1 to 16 words)
   * - 24:21
     - id
     - transaction ID, 16 per port
   * - 20:17
     - gen
     - generation of the tag
   * - 16:13
     - epoch
     - link epoch at issue
   * - 12:8
     - reserved
     - sent as 0
   * - 7:0
     - tag
     - tester tag

.. list-table:: Completion header (``completion_header_t``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - message
     - ``MESSAGE_COMPLETION``
   * - 29
     - op
     - op of the request
   * - 28:25
     - length
     - payload words of this piece minus 1 (0 for a write acknowledgement)
   * - 24:21
     - offset
     - word offset of this piece within the request
   * - 20
     - last
     - set on the piece that ends the request
   * - 19:18
     - status
     - ``STATUS_OKAY`` (0), ``STATUS_SLVERR`` (1), ``STATUS_DECERR`` (2), reserved (3)
   * - 17:14
     - gen
     - echoed from the request
   * - 13:10
     - epoch
     - echoed from the request
   * - 9:8
     - reserved
     - sent as 0
   * - 7:0
     - tag
     - echoed from the request

A request never crosses a 64-byte block. The word offset of its address within the block plus its
number of words is at most 16. Pieces of one read arrive in offset order, like AXI beats, and the last
flag is set exactly on the piece that ends at length + 1 words. A write is acknowledged by one piece
with offset 0, length 0 and last set.

Receiving frames
----------------

A receiver in sync expects a length word right after each CRC word. It stores each frame until its CRC
has been checked, and a corrupted frame changes no state. The outcomes are:

* A length word that fails its check, or whose length is even, below 3 or above 67, sends the receiver
  to HUNTING. It then tests each following link word as a length word and takes the first valid one as
  the start of a frame.
* A frame whose length word is valid but whose CRC fails is dropped whole. The receiver stays in sync
  and takes the word after the CRC word as the next length word, because the protected length has kept
  the boundary. This applies to a frame found by hunting as well.
* A frame that passes its CRC is accepted. A ``FRAME_DATA`` frame whose header epoch differs from the
  current epoch is then discarded without a count. This can only happen during the ready handshake.

While the link is up, ``CRC_ERRORS`` counts one for each frame dropped for its CRC and one for each
length word that fails in sync. A bit error in a header or payload costs the frame it is in. A bit
error in a length word costs its frame and, when a payload word before the next true frame start
happens to be a valid length word, the frame that this false start overlaps. With random payload a
hunted word is a valid length word with probability 33 / 65,536 = 5.0e-4, so at most 67 hunted words
give a second lost frame in at most 3.4% of length-word errors. A false start is accepted only if its
CRC also passes, which has probability 5.0e-4 x 2^-16 = 7.7e-9 per hunted word and at most 5.2e-7 per
resynchronisation. The reference model applies the same rule to the corrupted link words and so
predicts the lost frames.

After an accepted ``FRAME_DATA`` frame the port parses its messages. A message whose type is not
``MESSAGE_COMPLETION`` or whose payload runs past the end of the frame makes the rest of the frame
unusable, and the port drops it. The messages before it are delivered normally. The port raises
``malformed_pulse`` once for such a frame, and also for a frame whose message count differs from the
messages it holds, and every message that such a frame holds is delivered. The scoreboard turns each pulse into one primary MALFORMED record whose header
fields and details are 0.

Rates
-----

A frame costs 64 bits of framing (length word, header and CRC). Eight messages share one frame, so
a message of m bits costs m + 8 bits on the line. The table gives the line-rate figures for one port at
1.6 Gb/s.

.. list-table:: Rate per traffic mix, one port
   :header-rows: 1
   :widths: 28 24 24 24

   * - Traffic
     - Request direction
     - Completion direction
     - Completions judged per second
   * - 4-byte reads
     - 72 bits each, 22.2 M/s
     - 72 bits each, 22.2 M/s
     - 22.2 M
   * - 4-byte writes
     - 104 bits each, 15.4 M/s
     - 40 bits each, 40 M/s
     - 15.4 M
   * - 4-byte reads and writes, half each
     - 88 bits a request, 18.2 M/s
     - 56 bits a completion, 28.6 M/s
     - 18.2 M
   * - 64-byte reads, whole
     - 72 bits each, 22.2 M/s
     - 608 bits each, 2.63 M/s (168 MB/s)
     - 2.63 M
   * - 64-byte reads in 4-byte pieces
     - 72 bits each, 1.39 M/s needed
     - 72 bits a piece, 22.2 M pieces/s
     - 22.2 M pieces
   * - 64-byte writes
     - 640 bits each, 2.5 M/s (160 MB/s)
     - 40 bits each
     - 2.5 M

The requirement of 20 M judged completions per second per port is met by 4-byte reads with 11% to
spare. Two of the requirement's figures meet here, 20 M completions per second and 1.6 Gb/s a
direction. For writes and mixed traffic the link is the limit. A 4-byte write costs 104 bits in the
request direction, so no port carries more than 15.4 M writes/s, and a half-and-half mix reaches
18.2 M/s. The external figure, 1.6 Gb/s, is kept, and 20 M/s applies to read traffic.

The core takes one 32-bit word per port and cycle (75 MHz, 2.4 Gb/s) against at most 50 M words/s from
the link. No core unit holds back the receive path.

Credits and the request pool
----------------------------

The SoC holds received requests in a request pool. Tester-to-SoC frames carry in their credit field
the cumulative count of request messages sent in the current epoch, including those of the frame
itself. SoC-to-tester frames carry the cumulative count of request credits returned in the epoch. Both
counts are 16 bits, wrap modulo 2^16, and restart at 0 with each epoch. The tester may send a request
when ``pool - (sent - returned) mod 2^16`` is above zero, where pool is the credit field of the
READY_ACK frame. Completions need no credit because the judge is faster than the link. A request
message that a link loss cuts off is dropped, and the count of the new epoch starts with the first
message sent in it. A sent count that falls one short is not healed by the SoC. The port would then
stall from the moment every credit has come back until its next retrain.

A request frame that is lost on the line would keep its credits for good if the SoC only returned what
it received. The SoC therefore keeps an accounted count. On each good frame with credit S and m
request messages, it treats ``S - m - accounted`` requests as lost in bad frames, returns their credits
at once and then sets accounted to S. Idle frames carry S as well, so a lost request frame is healed by
the next good frame of any kind. The lost requests themselves time out.

The pool must cover the credit loop at line rate. The loop is the time from the engine releasing a
request to the credit for it reaching the engine again.

.. list-table:: Credit loop at line rate
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time (us)
   * - request through the transmit FIFO into the framer
     - 0.10
   * - frame already on the line (68 link words)
     - 0.68
   * - the request's frame, eight read requests (36 link words)
     - 0.36
   * - serializer, flight and far-end alignment (assumed)
     - 0.15
   * - SoC frees the pool entry (SoC model, assumed)
     - 0.20
   * - SoC frame already on the line (52 link words)
     - 0.52
   * - frame carrying the credit, received to its CRC check (52 link words)
     - 0.52
   * - flight, receive pipeline and crossing into the core
     - 0.25
   * - **total**
     - **2.78**

At 22.2 M requests/s the loop needs 22.2 M/s x 2.78 us = 62 pool entries. The pool is 128 entries,
which covers a loop of 5.8 us, twice the budget. The SoC model uses this pool size.

Request delay
-------------

Requests leave the port in issue order, with the fields and payload they had at the issue handshake
with the scoreboard. A request is ready at that handshake or, when the credit rule holds it, once the
credit for it is back. Request n of an epoch, counted from 1, needs a returned count of at least
n - pool. The port sees that count 0.25 us after the end at the pins of the first SoC frame that
carries it (the last line of the credit loop), so a credit that the SoC holds is no delay of the card.

The frame that carries a request starts at the far end no later than 1.2 us after the request was
ready, or 0.4 us after the end of the frame that carried the request before it if that is later,
because a line that is busy with earlier requests sends them first.

.. list-table:: Request delay on an idle line
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time (us)
   * - issue handshake to the transmit FIFO (sender queue, output register, credit check)
     - 0.04
   * - staging of the longest request, 18 words at one per core cycle
     - 0.24
   * - transmit FIFO crossing into tx_sclk
     - 0.04
   * - frame already on the line (68 link words)
     - 0.68
   * - idle frame decided while the request was still being staged (4 link words)
     - 0.04
   * - serializer, flight and far-end alignment (assumed, as in the credit loop)
     - 0.15
   * - **total**
     - **1.19**

On a busy line a request goes in the frame after the one that carries its predecessor, unless that
frame was decided while the request was still being staged. The gap is then at most the staging
(0.24 us), the crossing (0.04 us) and two idle frames (0.08 us), 0.36 us in all. The testbench checks
every request against both bounds, rounded up to 1.2 us and 0.4 us. A request that a link loss or a
core reset cuts off before it is sent is never sent in a later epoch, and the testbench accepts such a
cut only when the loss comes no later than the request's bound plus one longest frame (0.68 us).

Epochs, tags and generations
----------------------------

Each port has a 4-bit epoch counter that counts link-ups and is cleared only at power-on. A request
carries the epoch in which it was issued and its completions echo it. A completion held in the fabric
across a retrain is therefore recognised after it. A completion with another epoch than the current one
leaves the tag table unchanged.

Each port has 256 tags (8 bits). A tag carries a 4-bit generation that steps by one each time the tag
is allocated, and completions echo it. Tags are allocated from a FIFO free list, and a freed tag is
reused only after all tags ahead of it in the list. With at most 160 tags live, at least 96 are in the
free list or quarantine, and a generation repeats only after 16 x 96 = 1,536 allocations, which is
69 us at 22.2 M/s (92 us at a limit of 128). A duplicate or late copy younger than that is always
recognised as such. After the clearing walk all entries have generation 0 and the free list holds tags 0
to 255 in ascending order, and the first use of each tag has generation 0. The epoch repeats after 16
link-ups, and a completion held in the fabric across 16 retrains would not be recognised.

Same-ID order
-------------

Order is kept per ID and direction, as on AXI. Reads of one ID return in issue order, writes of one ID
are acknowledged in issue order, and a read and a write of one ID may pass each other. Each request gets
a 16-bit sequence number from ``next_issue[id][op]`` at issue.

A piece of request n that lands after a piece of a younger request of the same ID and direction has
landed is one ORDER error, reported on n and only once per request. A younger request is not blamed
for an older one that is still open, so a dropped completion gives only its TIMEOUT. The scoreboard
keeps ``highest_landed[id][op]`` for this and sets it to the larger of itself and n on each piece that
lands in time on a live entry. Sequence numbers are compared modulo 65,536 within a half range of
32,768. At each issue the state is clamped so that ``highest_landed`` is at least ``next_issue - 256``
(modulo 65,536). A long run of lost completions therefore cannot make a live request look old, since at most 160
requests of one ID and direction are live.

Training and retraining
-----------------------

Both ends send ``TRAINING_PATTERN_A`` (``0x0F53``) on all lanes, with the forwarded clock running,
while their own receiver is not aligned, and ``TRAINING_PATTERN_B`` (``0x3AC1``) once it is. Each
pattern is sent most significant bit first, four bits per sclk cycle. A receiver that is still aligned
sees pattern A as the link words ``0000 FFFF 5555 3333`` and pattern B as ``3333 AAAA CCCC 1111``,
repeating in this order. All
16 rotations of A and of B are distinct, and each rotation of A differs from each rotation of B in at
least 5 bits.

A receiver trains its lanes as follows:

#. Eye scan. All four lanes step their DELAYF together over all 128 taps. At each tap the receiver
   waits for the delay to settle and samples 8 sclk cycles. A tap is good for a lane when the sampled
   nibbles match one rotation of the pattern in all 8 samples, with the same rotation as at the previous
   good tap.
#. Centre. Each lane moves to the centre of its widest run of good taps. A lane whose widest run is
   shorter than 8 taps fails the training, which then starts again.
#. Verify and align. The rotation found at the centre gives each lane's bit offset within the nibble
   and its nibble phase within the 16-bit pattern. It is checked again over 16 pattern periods.
#. Deskew. Lanes are delayed by whole sclk cycles so that their pattern phases agree. Lane-to-lane skew
   up to 7 UI either way is resolved, because the pattern repeats every 16 UI.
#. Ready. When its receiver is aligned and it sees pattern B, the tester sends ``FRAME_READY`` frames
   carrying epoch + 1 back to back. The SoC answers each good READY with a ``FRAME_READY_ACK`` in the
   same epoch with its pool size in the credit field. On the first good READY_ACK the tester sets the
   new epoch and the link is up.

.. list-table:: Retrain time budget
   :header-rows: 1
   :widths: 62 18 20

   * - Step
     - Derivation
     - Time (us)
   * - loss detection (worst trigger, no good frame)
     - 1,024 link words
     - 10.24
   * - receive domain reset and restart
     -
     - 0.50
   * - eye scan
     - 128 taps x 16 cycles
     - 20.48
   * - move to the centre
     - 128 moves x 2 cycles
     - 2.56
   * - verify and align
     - 16 periods x 4 cycles
     - 0.64
   * - deskew
     - 16 periods x 4 cycles
     - 0.64
   * - far end lag
     -
     - 0.10
   * - READY and READY_ACK
     -
     - 2.00
   * - **total from alignment loss**
     -
     - **37.2**

Per tap the budget allows 16 sclk cycles, 8 for sampling and up to 8 for the move, settling and
evaluation. When the receive clock stops, the budget runs from the clock's return. The detection line is
then replaced by the clock qualification of 1.0 us (see `Resets`_), and the total is 27.9 us. Both
totals are within the required 50 us. The far end starts training within 80 ns of seeing
pattern A and runs the same steps in parallel, which adds only its lag.

A port retrains on any of these triggers:

.. list-table:: Retrain triggers
   :header-rows: 1
   :widths: 45 55

   * - Trigger
     - Threshold
   * - receive clock loss
     - no change of the receive clock monitor for 16 core cycles (213 ns)
   * - far end training
     - 8 consecutive link words of pattern A in the current alignment (80 ns)
   * - bad frames
     - 4 dropped frames within 256 link words (2.56 us)
   * - silence
     - no good frame for 1,024 link words (10.24 us)
   * - host request
     - ``retrain`` bit of the port's CONTROL register, or ``enable`` set
   * - core reset
     - all ports

A healthy link delivers a good frame at least every 68 link words, so 1,024 link words without one
means at least 15 lost frames. At a bit error rate of 1e-12 a frame is lost with probability about
1.1e-9, and four in one window of 256 link words do not occur in practice.

When an up link goes down, the port raises ``link_down_pulse`` and the scoreboard retires all
outstanding tags of that port as a RETRAIN error (see `Scoreboard`_). The other three ports are not
affected.

The 50 us of the retrain run from the clock's return or the alignment loss to a usable link. The
outstanding tags are retired well inside that time, by the flush that ``link_down_pulse`` starts.
The table gives the time from the loss to the retirement of the port's last outstanding tag. A clock
loss starts at the last edge of ``rx_clock_p``. An alignment loss starts at the first corrupted link
word, or at the end of the last good frame when the frames simply stop.

.. list-table:: Time from a loss to the retirement of the outstanding tags
   :header-rows: 1
   :widths: 32 24 11 11 11 11

   * - Step
     - Derivation
     - Clock loss (us)
     - Bad frames (us)
     - Silence (us)
     - Far end training (us)
   * - detection in the receive domain
     - 4 bad frames of at most 68 link words, 1,024 link words, or 8 words of pattern A
     - 0.04
     - 2.72
     - 10.24
     - 0.08
   * - into the core through ``bit_sync`` and compare
     - 1 rx_sclk and 3 core cycles
     - 0.04
     - 0.05
     - 0.05
     - 0.05
   * - clock loss qualification
     - 16 core cycles without a toggle
     - 0.21
     -
     -
     -
   * - retrain decision to the scoreboard
     - ``link_down_pulse`` and up to 2 interface registers, 3 core cycles
     - 0.04
     - 0.04
     - 0.04
     - 0.04
   * - flush walk
     - 256 entries, one sweep slot in eight, up to 8 headers of a frame already accepted
       (301 core cycles)
     - 4.01
     - 4.01
     - 4.01
     - 4.01
   * - read, decide and write of the last entry
     - 3 core cycles
     - 0.04
     - 0.04
     - 0.04
     - 0.04
   * - **total**
     -
     - **4.38**
     - **6.86**
     - **14.38**
     - **4.22**

For the clock loss the first line is the toggle's period. ``clock_divider[2]`` of rx_sclk changes every
40 ns, so the last change is seen at most 40 ns before the clock stops. A test of a loss must show the
port's last RETRAIN record of the flush stamped no later than 4.4 us (330 core cycles) after a clock
loss or after the far end goes back to training (from its decision, so its own transmit delay is
counted in) and 14.5 us (1,088 core cycles) after the frames stop, at a receive clock up to 1 % slow,
with the loss converted to the core cycle counter of the record time stamps. A TIMEOUT record of the flush is stamped with its deadline, which
is earlier. A burst of bad frames whose length words are hit sends the receiver hunting. It then
counts no bad frames and is caught by the silence limit, so 14.5 us at a receive clock up to 1 % slow
is the bound for every alignment loss.


Bus engine
==========

Each port's bus engine runs a script of descriptors from SDRAM, generates requests with their
addresses and payload, takes a tag for each from the scoreboard and sends it to the port.

Descriptors
-----------

A descriptor is eight 32-bit words at an 8-word aligned SDRAM address. Word i holds bits
``32i+31:32i`` of ``descriptor_t``.

.. list-table:: Descriptor (``descriptor_t``)
   :header-rows: 1
   :widths: 10 12 18 60

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 31:28
     - op
     - ``DESC_END`` (0), ``DESC_READ`` (1), ``DESC_WRITE`` (2), ``DESC_LOOP`` (3), ``DESC_FENCE`` (4),
       ``DESC_DELAY`` (5)
   * - 0
     - 27:24
     - length
     - words per request minus 1
   * - 0
     - 23:20
     - id_first
     - first ID
   * - 0
     - 19:16
     - id_count
     - number of IDs minus 1
   * - 0
     - 15:14
     - address_mode
     - ``ADDRESS_LINEAR`` (0) or ``ADDRESS_RANDOM`` (1)
   * - 0
     - 13:0
     - gap
     - idle core cycles after each request
   * - 1
     - 31:0
     - count
     - requests (READ, WRITE), replays (LOOP) or core cycles (DELAY)
   * - 2
     - 31:0
     - base
     - first word address
   * - 3
     - 31:0
     - stride
     - address step (linear) or address mask (random)
   * - 4
     - 31:0
     - seed
     - payload seed and random start value
   * - 5
     - 31:0
     - loop_body
     - number of preceding descriptors that a LOOP replays
   * - 6, 7
     - 31:0
     - reserved6, reserved7
     - written as 0

Execution
---------

The engine fetches descriptors into a window of 64 on chip and executes them in order.

* READ and WRITE issue ``count`` requests. A count of 0 issues nothing. Request i uses the ID
  ``id_first + (i mod (id_count + 1))`` (4-bit sum) and waits ``gap`` core cycles after the previous
  request of the descriptor was issued.
* LOOP replays the ``loop_body`` descriptors before it ``count`` more times. The body runs
  ``count + 1`` times in all. Each replay repeats its descriptors with the same addresses and
  seeds. The body is 1 to 32 descriptors and is replayed from the window, and a loop costs no SDRAM
  bandwidth. Half the window stays free for fetching ahead. Loops do not nest.
* FENCE waits until no request of the port is outstanding and no repair is pending.
* DELAY waits ``count`` core cycles.
* END stops issuing. The run ends, with ``done`` set and ``running`` cleared, once no request is
  outstanding and no repair is pending (see `Write repair`_).

A descriptor costs the engine about 11 core cycles besides its requests, so 4-byte reads keep 20 M/s
only in descriptors of 16 requests or more replayed from the window, or of 48 or more streamed (see
`Descriptor fetch`_).

The script stops with ``error_stop`` set and the reason in the port's STATUS when it meets an unknown
op, a LOOP whose body is 0, above 32, reaches before the script start or contains another LOOP, a
request that would cross a 64-byte block, or a write whose repairs have ended (see `Write repair`_).
The offending request or descriptor is not executed. A LOOP is checked when it is first reached, so a
LOOP whose body holds another LOOP stops the script before any of its body is replayed. After an error
stop PORT_SCRIPT_POINTER holds the word address of the descriptor that stopped the script until the
next start. For a bad LOOP that is the LOOP itself, and for a failed repair it is the descriptor that
was being executed. A request that passed its checks before the offending one is still issued,
except after a failed repair. Apart from it the engine issues nothing after an error stop, and each
pending repair is taken and dropped when the scoreboard offers it. ``running`` falls once no request is outstanding and
no repair is pending, and ``done`` stays clear.

Addresses
---------

Addresses are 32-bit word addresses. In linear mode request i of a descriptor uses
``base + i x stride`` (modulo 2^32), and a request whose word offset in its block plus its words
exceeds 16 stops the script.

In random mode a 32-bit Galois LFSR gives the addresses. Its polynomial is
x^32 + x^22 + x^2 + x + 1, written as a right-shifting register with the tap mask ``0x8020_0003``::

    next = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1

The state starts at ``seed``, or at 1 when the seed is 0, and steps once per request. Request i uses
state i. The address of request i is ``base + (state_i & stride)`` with the address bits below the
request's size, rounded up to a power of two, cleared. A request of length + 1 words is so aligned to
the next power of two and stays inside its block. For example, with seed
``0xDEADBEEF``, base ``0x0010_0000``, mask ``0x0000_FFFF`` and 4-word requests the first addresses are
``0x0010_BEEC``, ``0x0010_DF74``, ``0x0010_6FB8`` and ``0x0010_B7DC``. The LFSR has period 2^32 - 1.

Payload
-------

Write payload and expected read data both come from ``payload_word(seed, address)`` in the package.
Word j of a request at address A with seed S is ``payload_word(S, A + j)``::

    x = address ^ seed
    x = x ^ (x << 13)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)
    result = x + {seed[15:0], seed[31:16]}

The shifts are logical on 32 bits and the sum is modulo 2^32. Examples: ``payload_word(0, 1)`` is
``0x0004_2021`` and ``payload_word(0x1234_5678, 0x40)`` is ``0xDD08_6495``. The SoC model's memory
starts as ``payload_word(0, A)`` at each word address A. A read descriptor must carry the seed of the
data that the script last wrote there, or 0 for memory that the script has not written.

Hazards
-------

Because the fabric may reorder anything that the link allows, the engine does not put two requests in
flight for which a read could legally return two values. A read waits while any of its words has an
outstanding write, and a write waits while any of its words has an outstanding read or write. Requests
are issued in script order, and a waiting request holds up the script.

The hazard filter has 1,024 slots in three DP16KD (1,024 x 18). Each slot is
``{write_mask[15:0], read_mask[15:0], read_count[7:0]}`` and covers the 64-byte blocks whose block
address B (the word address shifted right by 4) hashes to it::

    slot = B[9:0] ^ B[19:10] ^ {2'b00, B[27:20]}

A slot has no tag. Aliasing only makes requests wait more often than needed.

.. list-table:: Hazard filter updates
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Update of the slot
   * - read issued
     - ``read_mask |= words``, ``read_count += 1``
   * - write issued
     - ``write_mask |= words``
   * - read retired
     - ``read_count -= 1``, ``read_mask`` cleared when the count reaches 0
   * - write retired cleanly
     - ``write_mask &= ~words``
   * - write retired with an error
     - no change until a repair succeeds

The filter is one read-modify-write pipeline with forwarding. The masks are per word. Sequential
small writes to one block do not wait for each other, and 4-byte writes reach the outstanding limit.
Start and reset clear the slots one per core cycle, and no request is checked until all 1,024 are
clear. The first request of a run therefore leaves at least 13.7 us after its start.

Write repair
------------

A write that is retired with an error (timeout, retrain, gap or bad status) leaves its words unknown.
Its words stay held in the filter. When its tag leaves quarantine, the scoreboard emits a repair request
with the write's ID, address, length, seed, attempt number and cut count. The engine reissues the same
write with a fresh tag, ahead of the script and without taking the filter again, and passes the attempt
number and cut count back with the issue. A clean retirement of the repair releases the words. A late
execution of the original write stores the same data and does no harm.

A repair is attempted up to 3 times. Each failed attempt gives an error record of its class, and a
failure by timeout, gap or bad status counts toward the three. A repair that the retrain flush retires
is issued again with the same attempt number, because the request sender empties its queue while the
link is down and the repair may never have reached the SoC. Such a retirement of a repair (attempt 1
to 3) is a cut. The scoreboard counts the cuts of each write beside its attempt number, and the count
is kept across attempts. A script write that the flush retires is not cut and is repaired as attempt
1, as after any other error.

The repairs of a write end at its third counted failure or at its fourth cut. The retirement that ends
them still gives its own record (a RETRAIN for a cut), no further repair is issued, and the words stay
held. The script stops with ``error_stop`` and stop reason 4 after the third counted failure, or 5
after the fourth cut. When the tag leaves quarantine the scoreboard gives a REPAIR_FAILED record,
whose detail_b is 0 after the third counted failure and 4 (the cut count) after the fourth cut. Other
ports run on, and a core reset clears every count.

The scoreboard marks a retirement by the flush with ``retire_retrain``, and flags the retirement that
ends the repairs of a write with ``retire_exhausted`` in the same cycle. That is an unmarked error
retirement of attempt 3, or a marked one of a repair whose cut count is already 3. The engine expects a
repair after every other error retirement of a write. It stops the script on ``retire_exhausted``
alone, and takes the stop reason from ``retire_retrain``.

.. list-table:: Attempt number and cut count of the next repair (write retired at attempt a with c cuts)
   :header-rows: 1
   :widths: 30 35 35

   * - Retired attempt
     - by RETRAIN
     - by TIMEOUT, gap or bad status
   * - 0 (the script write)
     - 1, with 0 cuts
     - 1, with 0 cuts
   * - 1 or 2
     - a, with c + 1 cuts, or none and REPAIR_FAILED when c is 3
     - a + 1, with c cuts
   * - 3
     - 3, with c + 1 cuts, or none and REPAIR_FAILED when c is 3
     - none, REPAIR_FAILED

A repair belongs to the run that issued its write, and a run does not end while one of its repairs is
pending. The engine counts a repair as pending from the error retirement of a write until it takes the
repair request, and the reissued write is then outstanding until it retires. END, stop and an error
stop therefore clear ``running`` only after the last repair has retired, and END sets ``done`` in the
same cycle. Start is taken only while ``running`` is low. It clears the filter, and at that point no
tag of the previous run is in quarantine with a repair due, so a repair can never clear a hazard bit
of a later run's write. The only state that a run leaves behind is in the quarantine FIFO, where the
tag of a write whose repairs have ended gives its REPAIR_FAILED record on release and issues nothing.

The time from the issue of an attempt to the next repair request is bounded as follows, at the reset
values. The attempt is retired at the latest when the sweep finds it past its deadline, TIMEOUT + one
sweep period (47.3 us) after its issue. A flush gives TIMEOUT to an entry past its deadline, so a
RETRAIN retirement always comes earlier. The quarantine FIFO releases only its head, and a tag retired
for a gap or a bad status is released QUARANTINE after its own deadline, which can lie up to TIMEOUT
after its retirement. A tag pushed at time t is therefore released by t + TIMEOUT + QUARANTINE at the
latest, and an attempt leads to the next repair request within 47.3 + 20 + 40 = 107.3 us.

A write is issued at most seven times: by the script, as attempts 1, 2 and 3, and again after each of
the first three cuts. The issue that ends its repairs, a third counted failure or a fourth cut,
retires at most 47.3 us after it was made, and the run then ends, because no repair is due. A run
whose last write fails every time therefore ends at most (3 + 3) x 107.3 + 47.3 = 691.1 us after that
write was issued, or 3 x 107.3 + 47.3 = 369.2 us when no retrain cuts its repairs. Time with the link
down is added, because a repair is issued only while the link is up. Stop waits for pending repairs as
well.

Scoreboard
==========

The scoreboard of a port holds the state of each tag and judges each completion piece in one
read-modify-write of that state.

Tag table
---------

The tag table has 256 entries, one per tag, in four PDPW16KD (512 x 36, 144 bits). Only 256 of the 512
rows are used, and the field upgrade needs no other RAM sizes.

.. list-table:: Tag table entry
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Meaning
   * - state
     - 2
     - INVALID, LIVE, FREE or QUARANTINED
   * - gen
     - 4
     - generation of the current or last use
   * - op
     - 1
     - read or write
   * - id
     - 4
     - transaction ID
   * - sequence
     - 16
     - same-ID sequence number
   * - epoch
     - 4
     - epoch at issue
   * - address
     - 32
     - word address
   * - length
     - 4
     - words minus 1
   * - received
     - 5
     - words received so far (0 to 16)
   * - seed
     - 32
     - payload seed
   * - issue_time
     - 32
     - core cycle of issue
   * - error
     - 3
     - none, bad status, timeout, gap, retrain
   * - repair_attempt
     - 2
     - 0 for a script request, 1 to 3 for a repair
   * - repair_cuts
     - 2
     - cuts of the write's repairs before this issue (0 to 3)
   * - order_reported
     - 1
     - an ORDER record has been given for this request
   * - **total**
     - **144**
     - no bits spare

Tag life cycle
--------------

.. list-table:: Tag states
   :header-rows: 1
   :widths: 18 42 40

   * - State
     - Meaning
     - Left by
   * - INVALID
     - not issued since the clearing walk
     - issue (to LIVE)
   * - LIVE
     - issued, completion expected
     - clean finish (to FREE), error retirement (to QUARANTINED)
   * - FREE
     - finished without an error retirement, tag in the free list
     - issue (to LIVE)
   * - QUARANTINED
     - retired with an error, tag in the quarantine FIFO or, after release, in the free list
     - issue (to LIVE)

An entry keeps its last state and generation until its tag is issued again. A late copy that arrives
after the tag has left quarantine, but before it is reused, therefore still finds QUARANTINED and is
reported as LATE. The entry remembers why it was retired in its error field. Only an entry retired by
timeout gives LATE, an entry retired by a gap or an overrun takes the rest of its request's pieces
without a record (see `Requests retired for a gap`_), and a copy that finds an entry retired by a bad
status is a DUPLICATE.

Operations and the pipeline
---------------------------

Each operation is a read-modify-write of one entry through one pipeline at 75 MHz, which accepts one
operation per cycle.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - select
     - choose the operation of the cycle and present its tag to the tag RAM
   * - read
     - registered RAM output
   * - decide
     - take the newest of the RAM output and the entries of the same tag in write and in the two
       entries written before it, judge, read and update the order state, build the new entry and up
       to two events
   * - write
     - write the entry, push the tag to the free list or quarantine FIFO, signal retire

.. list-table:: Operations in priority order
   :header-rows: 1
   :widths: 22 78

   * - Operation
     - Work
   * - clearing walk
     - after a core reset, writes each entry INVALID with generation 0, one per cycle (256 cycles,
       3.4 us), and in its first 32 cycles sets the order state. ``table_ready`` is low and nothing
       else runs meanwhile.
   * - completion header
     - judges one piece (see `Judging a piece`_) and passes its payload words to the compare stage
   * - issue
     - writes a new LIVE entry for a tag taken at the offer (see `Tag offer`_)
   * - retrain flush
     - after ``link_down_pulse``, walks all 256 entries and retires each LIVE one with a RETRAIN
       record, or with a TIMEOUT record stamped with the deadline when the deadline is at or before
       the cycle of ``link_down_pulse``. ``table_ready`` stays high, because the flush takes 256
       cycles (3.4 us) and the link cannot be up again in less than the 18 us of the eye scan.
   * - quarantine release
     - reads a released write's entry to build its repair request
   * - sweep
     - checks one entry against its deadline, in idle slots, but at least one slot in eight

The sweep visits the 256 entries in turn. With one slot in eight it completes a pass in
256 x 8 / 75 MHz = 27.3 us, and on an idle pipeline in 3.4 us. The forced sweep slot goes ahead of
an issue, so the issue waits a cycle.

Every output of the scoreboard and of the statistics unit is driven by a register, so no
combinational path leaves either unit. Events leave two cycles after the compare of their word, and
the records of one slot keep the order in which decide and compare made them.

The block RAM returns the old contents when one address is read and written on the same edge. An
operation that follows another on the same tag by one, two or three cycles therefore reads a stale
entry. The RAM-output stage replaces it with the newer of the two entries written before the write stage,
and decide forwards from the write stage alone. Back-to-back pieces of one tag so see each other's updates.
In simulation an assertion compares the entry that decide takes from the RAM-output stage with a copy of
every table write, which catches a wrong choice between the two older writes. The assertion is left
out of synthesis.

Completion headers reach the pipeline at most 40 M/s (eight write acknowledgements per 20 link words),
issues at most 22.2 M/s and the sweep needs 9.4 M slots/s. The worst sum is 64.8 M of the 75 M slots.
A completion header takes the pipeline in the cycle it arrives, ahead of every other operation, so
completions are never queued or held back. The sweep's forced slot yields to a header too, so the
sweep's one slot in eight holds on average over a frame time rather than in every window of eight
cycles, because headers take at most 40 M of the 75 M slots each second.

Payload words are compared one per cycle in a stage after decide, against ``payload_word(seed,
address + offset + i)`` from the entry. They wait in a 16-word buffer while their header passes the
pipeline. The compare stage keeps a copy of the address and seed, which lets the tag be freed in the
write stage while its last words are still being compared. The latency, the trace sample and any
MISCOMPARE of a read are given when the compare of its last piece has finished. A flag per tag in
distributed RAM records that an earlier piece of the request miscompared, so that its last piece gives
no TRACE. The first bad word of a piece sets it, and the landing of the first piece of a read clears
it. The first piece never reads the flag, which therefore needs no reset.

The order state ``next_issue`` and ``highest_landed`` of each ID and direction is held in two
32-word distributed RAMs beside the tag table, not in the tag RAM. It is read in the RAM-output stage,
keyed by a LUT-RAM copy of each tag's ID, and written one cycle after the decide stage, and the
updates of the two operations ahead are forwarded, so the decide stage sees exactly the state that a
one-cycle update would give. The statistics unit keys its read-modify-writes by ID and direction and
forwards them the same way.

Tag offer
---------

The scoreboard offers the head of the free list to the bus engine in registers (``offer_valid``,
``offer_tag``, ``offer_gen``), and ``issue_ready`` is ``offer_valid`` itself. An issue is taken when
``issue_valid`` and ``offer_valid`` are both high. It waits in a one-entry buffer for the next slot
that no completion header or forced sweep holds, and ``offer_valid`` is low in the cycle after each
issue, so the engine can issue at most every second cycle (37.5 M/s against the 22.2 M/s of the
link). ``offer_valid`` is high only while the table is ready, the link is up, no flush runs, the
buffer is empty or being emptied, and the live count after this cycle's issue and retirement is
below OUTSTANDING_LIMIT. The issue keeps the cycle of its handshake as ``issue_time``. The buffered
issue goes ahead of the retrain flush, so an issue taken just before ``link_down_pulse`` is written
LIVE before the walk begins and is retired by it.

Judging a piece
---------------

The scoreboard applies these checks to each completion piece in this order. The first that matches
decides, and gives one record, except the TIMEOUT and LATE pair.

.. list-table:: Decision order
   :header-rows: 1
   :widths: 5 45 50

   * - Step
     - Condition
     - Outcome
   * - 1
     - epoch differs from the current epoch
     - STALE_EPOCH, secondary when the entry has this epoch and generation and was retired by retrain
       or for a gap, primary otherwise
   * - 2
     - entry INVALID
     - UNEXPECTED_TAG
   * - 3
     - generation differs from the entry, or equal and the entry FREE
     - DUPLICATE
   * - 4
     - entry QUARANTINED
     - LATE (secondary) when it was retired by timeout. For a gap, no record when the offset is at or
       above received, DUPLICATE otherwise. For a bad status or a retrain, DUPLICATE.
   * - 5
     - entry LIVE and now >= issue_time + TIMEOUT
     - TIMEOUT (primary, time stamp = deadline) and LATE (secondary). The request is retired with an
       error and quarantined.
   * - 6
     - op differs from the entry
     - MALFORMED
   * - 7
     - offset below received (DUPLICATE), or offset above received, piece beyond the request, wrong last
       flag, or a write acknowledgement other than offset 0, length 0 and last set (GAP_OVERRUN)
     - DUPLICATE, or GAP_OVERRUN with the request retired for a gap and quarantined
   * - 8
     - status not OKAY
     - BAD_STATUS once per request, data not compared. The request retires with an error when its last
       piece arrives.
   * - 9
     - a younger request of the same ID and direction has landed
     - ORDER once per request, data still compared
   * - 10
     - a payload word differs
     - MISCOMPARE on the first such word of the piece, secondary after an ORDER on the same piece

A piece that passes step 7 updates ``received`` and ``highest_landed``. A piece that passes all steps
and ends its request retires it, frees the tag, sends the latency to the statistics and counts toward
the trace sample. A request that finishes with an ORDER or MISCOMPARE also frees its tag without
quarantine, and its latency is counted, but it is not a trace candidate. A later piece of a request
that has had BAD_STATUS is checked in steps 1 to 7 and 9 and not compared.

Requests retired for a gap
--------------------------

A request retired by GAP_OVERRUN keeps its received count and length. The pieces of the request that
are still on the link arrive after it, and they give no record, so that one lost or misplaced piece
gives exactly one GAP_OVERRUN. A piece ends the request when it is a write acknowledgement, or a read
piece with the last flag set whose last word is at or beyond the request's last word. The piece that
ends the request, whether it is the one that gave GAP_OVERRUN or a later one, sets received to 16.

.. list-table:: Pieces that find an entry retired for a gap (same epoch and generation)
   :header-rows: 1
   :widths: 45 55

   * - Piece
     - Outcome
   * - offset at or above received, does not end the request
     - no record, entry unchanged
   * - offset at or above received, ends the request
     - no record, received set to 16
   * - offset below received
     - DUPLICATE
   * - any piece after the one that ended the request
     - DUPLICATE, because received is 16

A remaining piece that lands after a retrain carries the old epoch and gives a secondary STALE_EPOCH at
step 1 instead, whatever its offset, and leaves the entry unchanged. The request already has its
GAP_OVERRUN, so a retrain during the pieces of a 64-byte read adds no primary record.

Absorbed pieces are not compared, take no order check and give no latency. The entry stays in this state
when its tag leaves quarantine, and a remaining piece that arrives between the release and the next
issue of the tag is still absorbed. Once the tag is issued again, a piece of the old request carries the
old generation and gives DUPLICATE at step 3. A lost piece that arrives after the piece that ended its
request also gives DUPLICATE, which is a second primary record for one fault.

For example, a 64-byte read returned in four pieces at offsets 0, 4, 8 and 12 with the piece at 4 lost
gives GAP_OVERRUN at offset 8 (received stays 4) and no record at offset 12, which ends the request. A
copy of the piece at 0 that arrives later gives DUPLICATE.

Record classes
--------------

.. list-table:: Record classes (``record_class_t``)
   :header-rows: 1
   :widths: 20 6 12 32 30

   * - Class
     - Code
     - Primary
     - Given
     - detail_a / detail_b
   * - TRACE
     - 0
     - no
     - for every clean request (the log keeps a sample)
     - request address / latency
   * - UNEXPECTED_TAG
     - 1
     - yes
     - step 2
     - header word / 0
   * - DUPLICATE
     - 2
     - yes
     - step 3 or 7
     - header word / request address
   * - STALE_EPOCH
     - 3
     - see step 1
     - step 1
     - header word / request address, or 0
   * - GAP_OVERRUN
     - 4
     - yes
     - step 7
     - header word / request address
   * - ORDER
     - 5
     - yes
     - step 9
     - header word / request address
   * - MISCOMPARE
     - 6
     - see step 10
     - step 10
     - received word / expected word
   * - BAD_STATUS
     - 7
     - yes
     - step 8
     - header word / request address
   * - LATE
     - 8
     - no
     - steps 4 and 5
     - request address / latency
   * - TIMEOUT
     - 9
     - yes
     - step 5 or the sweep
     - request address / TIMEOUT in cycles
   * - RETRAIN
     - 10
     - yes
     - retrain flush, one per LIVE request
     - request address / 0
   * - REPAIR_FAILED
     - 11
     - no
     - third counted failure of a repair, or fourth cut
     - request address / 0, or 4 after the fourth cut
   * - MALFORMED
     - 12
     - yes
     - step 6, or a malformed frame
     - header word / 0, or 0 / 0 for a frame
   * - MARK
     - 13
     - no
     - written by the log merge
     - reason / argument

The time stamp of a record is the global core cycle counter (32 bits, 0 after a core reset) when
the record is made, except TIMEOUT, which carries the deadline. Fields that have no value for a record,
such as the ID of an UNEXPECTED_TAG, are 0. The latency of LATE is the
time from issue to the late piece. One injected fault gives one primary record. A dropped completion
gives TIMEOUT, a late one TIMEOUT and LATE, a duplicate DUPLICATE, and a corrupted word MISCOMPARE.

Faults and their records
------------------------

The SoC model reports each fault that it injects, and the testbench counts a fault as detected when the
records below appear for it. At least 99.9% of injected faults must be detected, with each miss
printed, and a clean run must give fewer than one primary record per million completions.

.. list-table:: Expected records per injected fault
   :header-rows: 1
   :widths: 32 68

   * - Fault
     - Records
   * - same-ID reorder
     - ORDER on the older request
   * - duplicate
     - DUPLICATE
   * - drop
     - TIMEOUT, or GAP_OVERRUN when a later piece of the same read arrives first
   * - late completion
     - TIMEOUT and LATE
   * - corrupted request frame
     - TIMEOUT for each request of the frame, and no loss of credit
   * - corrupted completion frame, header bit error
     - one frame counted in CRC_ERRORS, and for each request that lost a piece TIMEOUT or GAP_OVERRUN
   * - clock loss
     - one retrain counted in RETRAINS and RETRAIN for each outstanding request
   * - bad status
     - BAD_STATUS
   * - data corruption
     - MISCOMPARE
   * - split gap
     - GAP_OVERRUN
   * - unexpected tag
     - UNEXPECTED_TAG, or DUPLICATE when the tag has been used before

A fabricated completion must name a tag that is not outstanding, and a generation other than the one
its entry last had. Otherwise it is indistinguishable from the real completion or from a late copy.

Timeout, late and sweep
-----------------------

The deadline of a request is ``issue_time + TIMEOUT``, compared modulo 2^32. The result does not depend
on where the sweep is.

* A piece that reaches the decide stage at or after the deadline and finds the entry LIVE gives exactly
  what the sweep would have given, a TIMEOUT record stamped with the deadline and the retirement, and
  then a LATE record for itself.
* A piece that finds the entry QUARANTINED with its generation gives one LATE record.
* The sweep retires each LIVE entry at or past its deadline with a TIMEOUT record stamped with the
  deadline.
* From ``link_down_pulse`` to the end of the retrain flush, the sweep, the flush and completion pieces
  compare deadlines with the cycle of ``link_down_pulse``, which the scoreboard latches, instead of
  the current cycle. An entry that is LIVE at link_down therefore gives TIMEOUT when its deadline had
  passed by then and RETRAIN otherwise, wherever the flush walk is.

Late pieces are not compared and take no order check. One late completion always gives TIMEOUT and
LATE, and a dropped completion gives TIMEOUT only.

TIMEOUT and QUARANTINE are per-port registers in core cycles. QUARANTINE takes 1 to 2^31 - 1 (28.6 s),
and a written 0 is stored as 1, so that deadline arithmetic modulo 2^32 stays unambiguous. TIMEOUT
takes 1 to 110,000 cycles (1.47 ms). The order check is exact while at most 32,767 requests of one ID
and direction are issued after a request and before its piece is judged. The link carries at most 8
requests in 27 core cycles and at most 160 can be issued and not yet sent, so T cycles admit at most
8T/27 + 168 issues, which bounds TIMEOUT at 110,000 cycles. A larger value is accepted by the register
but the order verdict of a request outstanding that long is not defined. The reset values
are 1,500 cycles (20 us) for TIMEOUT and 3,000 cycles (40 us) for QUARANTINE.

The testbench's reference model normally takes each issue and completion header inside the card and
predicts every verdict exactly (see `Reference model`_). Judged from times seen at the link pins
instead, as for the synthesized netlist, the verdict near a deadline is open. The card's internal path
adds between 0.2 us and 1.9 us to a turnaround (transmit FIFO, frame waits, framing of the
completion and its crossing), a spread of 1.6 us. The SoC model therefore keeps each clean turnaround at least 2 us below TIMEOUT minus
the nominal round trip and each late one at least 2 us above it. The verdict is then predictable. A
piece that lands closer than 1.6 us to its deadline at the pins, which happens when the completion
link is held full for longer than the guard band, can be judged either way. A model that judges from
the pins must accept for it either its on-time records, data checks included, or TIMEOUT and LATE.

The receive part of that path has a bound of its own. The scoreboard takes the last word of a
completion piece no later than 0.6 us after the CRC word of its frame leaves the far end. Of this,
0.25 us is flight, the receive pipeline and the crossing into the core (as in the credit loop), and
0.35 us is the 26 FIFO entries of the longest completion frame read at one per core cycle. A frame
that lands while an earlier one is still being read waits less than that, because each entry takes
two link words (20 ns) on the line and one core cycle (13.3 ns) to read. Every piece of a frame that
the receive path accepts reaches the scoreboard once, in the order sent, with its payload. The
receive path accepts a frame that passes its CRC in sync (section "Receiving frames") while the link
is up in the frame's epoch. It discards the following:

* a frame with a corrupted word, a frame cut by a link loss and a frame overlapped by a false start,
* the messages from a malformed one to the end of its frame,
* every frame that lands during a core reset or a retrain, until the next link-up,
* a frame of another epoch.

A frame that ends within 0.6 us before a link-up, a link loss or the start of a core reset can be
delivered or discarded, whole or from any message on. The testbench decides each of these cases from
what the SoC model sent and when, counts the discards by their rule, and checks every other piece
against the scoreboard's intake.

Quarantine
----------

A tag retired with an error is held out of the free list until at least QUARANTINE cycles after its
deadline for a timeout, a gap or a bad status, and after the retrain for a retrain. The quarantine
FIFO holds ``{tag, generation, release time}`` for up to 256 tags, and its head is released one cycle
after the current time reaches its release time. The release reads the entry, which tells a write to
repair from the rest. The base of the release time is chosen by the slot alone (the retrain time for
a flush slot that is not late, the deadline otherwise), because a flush retires only a live entry. An
assertion checks every push against the retrain decision in simulation. Only the head is released, and tags are pushed in retirement order. The sweep
retires entries up to one sweep period (27.3 us) after their deadline, and a tag retired for a gap or
a bad status is released from a deadline up to TIMEOUT (20 us) after its retirement, so a tag can be
held up to 47.3 us longer behind the tags pushed before it. Tags that finish cleanly go straight to the
tail of the free list, which holds ``{tag, next generation}`` for up to 256 tags.

Quarantine must be longer than the lateness of any copy that is to be reported as LATE. A copy that
arrives after its tag has been reused gives DUPLICATE, and one that arrives after 16 reuses (69 us at
full rate) can alias (see `Epochs, tags and generations`_). Quarantined tags are taken from the 96
spare tags. At a 1% drop rate and full load, quarantine holds 22.2 M/s x 1% x (40 + 47.3) us = 19
of them. When the free list is empty the scoreboard offers no tag, and the engine waits.

Reuse is ordered by the card's own cycles. A tag is reused at its issue handshake, which comes before
the request reaches the link, and a copy is judged against the entry as decide finds it. A copy that
reaches the pins shortly before the new request can therefore still give DUPLICATE. Under overload
every spare tag can be in quarantine, and a released tag is then issued again within a few cycles.
A model that judges from the pins must accept DUPLICATE or LATE for a copy that lands within 1.6 us
(the spread of the card's internal path) of the next issue of its tag. A copy from an earlier epoch
that lands after its tag has left quarantine can likewise find the tag issued again. It then gives a
primary STALE_EPOCH with the new request's ID, and a model that judges from the pins must accept that
in place of the secondary one.

Reference model
---------------

The top-level testbench predicts every record, count and latency figure of each port with a reference
model of the scoreboard. A card monitor bound into the top level reads, and never drives, the events
below. Each carries the port's own core cycle (``local_now``).

.. list-table:: Events that feed the reference model
   :header-rows: 1
   :widths: 24 36 40

   * - Event
     - Taken at
     - Used for
   * - issue
     - the issue handshake (``issue_valid`` and ``issue_ready``), repairs included
     - tag, generation, op, ID, length, address, seed, repair attempt and cuts, ``issue_time``
   * - completion header
     - the cycle in which the scoreboard takes it
     - the piece to judge, with its payload words as they follow
   * - ``link_down_pulse``
     - its cycle
     - start of the retrain flush and the latched deadline comparison
   * - repair handshake
     - ``repair_valid`` and ``repair_ready``
     - end of the wait that holds quarantine releases
   * - epoch
     - each change of the port's epoch
     - the epoch that decide compares with, two cycles after select

From these the model steps the select stage cycle by cycle: the priority of header, forced sweep,
buffered issue, flush and release, the sweep and flush pointers, the one-entry issue buffer, and the
quarantine FIFO with its registered head, released one cycle after its release time and pushed three
cycles after the select of the retirement. Each operation is applied whole in its select cycle, which is
what the forwarding of the pipeline guarantees. The model runs three cycles behind the newest event, and
a header waits for its payload words, so that its data compare and trace sample are decided in the
card's order. Expected read data is ``payload_word(seed, address + offset + i)`` with the seed of the
issue.

The testbench compares class, tag, generation and time stamp of every record with no tolerance and no
alternative class, and also primary, op, ID, epoch, offset and both details. The count of every class
is compared exactly. The latency statistics are still compared with the times at the link pins (request
seen by the SoC model less 0.7 us, completion sent plus 0.3 us), within 150 cycles for the minimum and
maximum and 150 cycles a completion for the sum, so a delay between the pins and the monitor's events
shows there. Records of malformed frames are counted by their own tests and not predicted, because each
waits for a free event lane.

The synthesized netlist has no monitor, so ``make netlist-smoke`` and ``make golden-netlist-smoke``
(the smoke test on the netlists of the field upgrade and the golden build) and the
``smoke_pins_reference`` test (and any test run with ``+pins_reference``) use the model fed from the
pins, with the bands below.

.. list-table:: Bands of the model fed from the pins
   :header-rows: 1
   :widths: 40 28 32

   * - Case
     - Cause
     - Accepted
   * - copy within 1.6 us of the next issue of its tag
     - reuse at the issue handshake, before the request reaches the link (`Quarantine`_)
     - DUPLICATE or LATE
   * - old-epoch copy after its tag has left quarantine
     - the tag may have been issued again
     - primary or secondary STALE_EPOCH
   * - piece within 1.6 us of its deadline
     - spread of the card's internal path (`Timeout, late and sweep`_)
     - its on-time records, or TIMEOUT and LATE
   * - repair whose deadline falls in that band at a retrain
     - the flush may time the repair out instead
     - REPAIR_FAILED or none
   * - piece sent within 150 cycles before a link goes down
     - it may be lost in the receive path
     - its records or none
   * - any time stamp
     - the pins give no cycle of the card
     - within 150 cycles, RETRAIN within 406 cycles, REPAIR_FAILED not compared

Fed from the pins, the model also counts a cut of a repair only when the repair reached the SoC, so a
REPAIR_FAILED after cuts that never left the card is not predicted.

The detection score binds each injected fault to the request on which it was injected. The SoC model
reports with each fault the time at which it received the request, and the fault is bound to the newest
issue of that tag and generation at or before that time. A fault may only claim a primary record of that
request, and a fault whose request was retired by a retrain before its own record is counted as hidden.
A fabricated completion belongs to no request and claims a record of its tag and generation within one
TIMEOUT and 300 cycles of its injection. Frame faults and clock losses are counted against CRC_ERRORS and
RETRAINS.


Log and statistics
==================

Records
-------

The scoreboard produces ``judge_event_t`` events, up to two per cycle, and never stalls. Each port's
log builder turns them into ``log_record_t`` records of four words.

.. list-table:: Log record (``log_record_t``)
   :header-rows: 1
   :widths: 10 12 18 60

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 31:28
     - record_class
     - ``record_class_t``
   * - 0
     - 27:26
     - port
     - port number
   * - 0
     - 25
     - primary
     - 1 for a primary record
   * - 0
     - 24
     - op
     - op of the request
   * - 0
     - 23:16
     - tag
     - tag
   * - 0
     - 15:12
     - gen
     - generation
   * - 0
     - 11:8
     - id
     - ID
   * - 0
     - 7:4
     - epoch
     - epoch
   * - 0
     - 3:0
     - offset
     - piece offset
   * - 1
     - 31:0
     - time_stamp
     - core cycle (deadline for TIMEOUT)
   * - 2
     - 31:0
     - detail_a
     - by class
   * - 3
     - 31:0
     - detail_b
     - by class

MARK records are made by the log merge with detail_a giving the reason: 1 after a core reset, 2 at a
trigger (detail_b is the triggering port, or 4 for the host, and the tag holds bit p for each port p
whose record fired it), 3 after a log clear.

Each builder keeps its records in a record FIFO of 512 records, built from two banks of 256 written
side by side. Record n of the FIFO is held in bank n mod 2, so both records of a cycle (TIMEOUT with
LATE, or any two) are written together. The FIFO's room flags are registered and leave space for the
writes of the cycle in which they are computed. A single record is therefore refused when the FIFO held
510 or more records in the cycle before, and the second record of a pair when it held 509 or more. A
record is dropped only when the FIFO is full, the log is disabled or the ring is frozen, and each
dropped record counts one in the port's LOG_DROPPED.

Each port hands records to the merge at up to 50 MB/s, a quarter of the log's 200 MB/s (section
"Bandwidth"). A record is 16 bytes, so the cap is 3.125 M records/s, or one record per
75 MHz / 3.125 M = 24 core cycles. The builder keeps an allowance in core cycles, which gains one each
cycle up to 192 (eight records) and loses 24 for each record the merge takes. A record is offered to
the merge only while the allowance holds at least 24. With five or more records waiting the builder
waits until the allowance holds 96 and then offers four, so that a storming port is written four
records a command (section "Cycle budget"). Over any T core cycles a port hands over at most
8 + T/24 records, and the four ports together at most 32 + T/6, which is 200 MB/s with a burst of
512 bytes. Records beyond the cap wait in the FIFO, which drains at the cap in 512 x 24 = 12,288 cycles
(164 us). Records that the merge discards while the log is disabled or frozen are not capped.

.. list-table:: Log builder figures
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Basis
   * - record FIFO
     - 512 records
     - two banks of 256 x 128 bits
   * - cap per port
     - 1 record per 24 cycles
     - 50 MB/s of 16-byte records at 75 MHz
   * - burst allowance
     - 8 records
     - two four-record commands
   * - stale-event filter after a clear
     - 2^20 cycles (14 ms)
     - far beyond a sweep period (27.3 us) plus a retrain (50 us)

Ring, trace and trigger
-----------------------

The log merge writes the records of all four ports into one ring of 2^k records at SDRAM word
``0x80_0000``, where k is taken from REG_LOG_RING_SIZE. Record i of the ring is at word
``0x80_0000 + 4i``. k is 10 to 21, and its reset value of 21 gives the full ring of 32 MB. The merge
takes k at power-on and at every log clear, so a write to REG_LOG_RING_SIZE takes effect at the next
log clear. A core reset returns REG_LOG_RING_SIZE to 21 but leaves the ring's size as it is until the
next log clear. The ring pointer and wrap count live in the core-domain log merge, which sends an
address with each write, and are cleared only at power-on and by a log clear. The merge writes one
record, or four consecutive records of one port, per SDRAM command (section "Cycle budget"). Records of
one port appear in the ring in the order the scoreboard made them, and the interleaving between ports
is free.

A log clear (bit 2 of REG_LOG_CONTROL) waits until the merge has no command in flight. In the next
cycle, the flush cycle, the merge returns to slot 0 with the new ring size, and every builder empties
its record FIFO. The clear MARK is the first record of the new log and carries the flush cycle as its
time stamp. For 2^20 cycles after the flush each builder discards every event stamped before the flush
cycle. Records emptied or discarded this way belong to the old log and are not counted as dropped. An
event made in the flush cycle or later goes to the new log, so no record in the new log is stamped
before its clear MARK. Note that a TIMEOUT record carries its deadline, so a timeout found after the
clear whose deadline lies before the flush is discarded.

In the field upgrade a log clear written with bit 5 of REG_LOG_CONTROL set is a joint clear. Its flush
cycle also clears the class counts of every port and every port's LOG_DROPPED, and for the same 2^20
cycles each port's class counts leave out the events that its builder discards as stamped before the
flush. The statistics and the log then restart at one boundary (section "Unread records"). The merge
holds the joint request from the clear's write until the flush. A write of bit 5 without bit 2 does
not change a clear that is already waiting, and two clear writes served by one flush make a joint clear
if either had bit 5 set. A clear write without bit 5 leaves the statistics as they are.

A clean request is a trace candidate. The scoreboard gives a TRACE event for every candidate, and the
port's TRACE counter counts them all. When trace is enabled, candidate n of a port since its script
started (n = 0, 1, 2 and so on) is written to the log when n mod 2^k = 0, where k is the port's
SAMPLE_SHIFT, and SAMPLE_SHIFT 31 writes none.

The trigger fires, when armed, on the first record whose class is set in its port's TRIGGER_MASK, or
on a host trigger (bit 3 of REG_LOG_CONTROL or a rising edge on the ``trigger_in`` pin). The merge then
writes the triggering record, a MARK and POST_COUNT more records of any port, and freezes the ring for
all four ports.
After the MARK a command still carries four records of one port while at least four of POST_COUNT
remain, and single records after that, so POST_COUNT is kept exactly. When two ports' triggering
records arrive in one cycle, the lower port number is the trigger and both records go before the MARK.

Unread records
--------------

The host tells the card how far it has read by writing REG_LOG_READ, the number of records it has read
since the last log clear, modulo 2^22. REG_LOG_WRITTEN gives the number of records the merge has
written since the last log clear with the same modulus, so one read gives the merge's position and
(REG_LOG_WRITTEN - REG_LOG_READ) mod 2^22 records are unread. Record n since the clear is in ring slot
n mod 2^k. The same position is also REG_LOG_WRAPS x 2^k + REG_LOG_POINTER, because a read of
REG_LOG_POINTER latches the wrap count of the same cycle into REG_LOG_WRAPS, which then reads the
latched value (as REG_TIME_LOW latches REG_TIME_HIGH). A write that would put REG_LOG_READ ahead of the
records handed to the memory or more than 2^k records behind them is ignored. Bit 4 of REG_LOG_CONTROL
decides what happens when the ring is full of unread records.

.. list-table:: Full ring
   :header-rows: 1
   :widths: 20 80

   * - Bit 4
     - Behaviour
   * - 0 (overwrite)
     - The ring keeps the newest records. Each record handed to the memory over an unread one moves
       REG_LOG_READ on by one and counts one in REG_LOG_OVERRUN. This is the mode for the trigger,
       where the records before the trigger are the ones wanted.
   * - 1 (keep)
     - Unread records are never overwritten. Once 2^(k-5) free slots or fewer remain (65,536 in the
       full ring), TRACE records are discarded, so the last 1/32 of the ring is kept for error and MARK
       records. A full ring discards every record. Each discarded record counts one in REG_LOG_OVERRUN.
       A MARK waits for a free slot.

At minimum-size traffic with trace at 1 in 64 on all four ports the log writes 4 x 347 k = 1.39 M
records/s (22.2 MB/s) and fills the full ring in 2^21 / 1.39 M = 1.5 s. A host that reads the ring at
that rate, 37% of the bridge's 60 MB/s, loses nothing. If it falls behind in keep mode, trace stops after
(2^21 - 65,536) / 1.39 M = 1.46 s, and the reserve then holds the next 65,536 error records. The
overwrite mode never stops, and REG_LOG_OVERRUN tells the host how many unread records it lost.

The host reads the ring with MEM_READ packets that start on a multiple of 4 words. Because an
overwrite can land while a packet is in progress, the host reads REG_LOG_READ after each packet and
drops the records below it, which are counted in REG_LOG_OVERRUN. It then writes its new count to
REG_LOG_READ.

Every record that is not written is counted. A port's LOG_DROPPED counts its records that did not reach
the merge (record FIFO full under the rate cap, log disabled, ring frozen). It is cleared by a core
reset, by the statistics clear bit and by a joint clear, and any other log clear leaves it.
REG_LOG_DROPPED counts records that reached the merge but whose write was voided by a memory reset.
REG_LOG_OVERRUN counts the records lost to a full ring, MARKs included. The statistics count all
events before the log and stay exact.

After a joint clear the log accounts for every record with traffic running. For every port and class,
the records of that class in the new ring plus those of it counted in the drop counts (the ports'
LOG_DROPPED, REG_LOG_DROPPED and REG_LOG_OVERRUN) equal the port's count of the class. A MARK lost to a
full ring or a memory reset is counted in the drop counts as well. The TRACE count includes the
candidates that sampling leaves out, so for TRACE the equality holds for the sampled candidates, which
are all of them at SAMPLE_SHIFT 0. The records that the flush empties and the events discarded as
stamped before it predate the boundary and are counted nowhere. A record that the host has read counts
as in the ring, and in overwrite mode a host can count a few records both as read and in
REG_LOG_OVERRUN (interface manual, section "Where requests meet").

The statistics clear bit and a log clear without bit 5 are two separate boundaries. After both, the
equality holds only when no event is made between the statistics clear and the log's flush cycle (with
the ports stopped, for example), because records made in between are counted by the statistics and
then emptied by the flush. The release 1.0 configuration has only these two clears.

Counts of the ring
------------------

The counts of the ring follow two points in the life of a command. A command is handed over when the
memory port takes its last word. The port releases no write to the arbiter before that, so no slot
changes earlier. A command is confirmed by its ``done``, which follows the last word's write to the
SDRAM by about 0.23 us.

.. list-table:: When the ring's counts move
   :header-rows: 1
   :widths: 32 20 48

   * - Register
     - Moves at
     - Rule
   * - REG_LOG_READ, REG_LOG_OVERRUN
     - handover
     - Within 10 core cycles of a handover, REG_LOG_READ is at least the records handed over less
       2^k. Each record that it passes in this way counts one in REG_LOG_OVERRUN.
   * - REG_LOG_WRITTEN, REG_LOG_POINTER, REG_LOG_WRAPS
     - done
     - A slot is named as written only once its write is complete.

A slot whose command has been handed over but not confirmed is therefore neither unread as its old
record nor written as its new one. The merge hands over at most 16 records (four commands of four)
that are not yet confirmed.

A core reset or a memory reset voids every command of the log that is not confirmed, and the merge
writes again from the last confirmed record, after a core reset starting with its reset MARK. A
command that was not yet handed over has moved no count. A command that was handed over can have been
written in full, in part or not at all, because a core reset empties the log's queues in the memory
port and cuts the burst in the controller. Its slots are counted as overwritten. Their old records
were passed by REG_LOG_READ and counted in REG_LOG_OVERRUN at the handover, and the new records are
never counted by REG_LOG_WRITTEN. After either reset, every slot from REG_LOG_READ up to
REG_LOG_WRITTEN holds the whole record that its number names.

Note that the merge cannot tell a cut write from one that never started. In overwrite mode with a full
ring, a reset can therefore cost the host up to 16 old records that were still whole in the ring, and
each of them is counted in REG_LOG_OVERRUN. In keep mode no unread record is lost this way, because
the merge hands over no command into a slot that is still unread. The records of the voided commands
are counted in REG_LOG_DROPPED after a memory reset. After a core reset they are counted nowhere,
because the reset also clears the class counts.

Statistics
----------

Per port, the statistics unit keeps for each ID and direction the minimum, maximum, 48-bit sum and
count of the latency in core cycles of each request whose last piece landed in time, and a 32-bit
counter per record class. Latency is the time from issue to the end of the request's last piece.
Counters wrap. At 22.2 M/s on one ID the count wraps after 193 s and the sum, at a 4 us latency, after
11.7 hours. The unit forwards its read-modify-writes by ID and direction, and back-to-back completions
of one ID are all counted.

The class counters are cleared by a core reset, by the statistics clear bit and by a joint clear
(section "Ring, trace and trigger"). A joint clear reaches them in the log's flush cycle, together with
the builders, and the events at the unit's inputs in that cycle are not counted. It leaves the latency
statistics, PORT_STATISTICS_LOST and the histogram as they are.

The latency table is 32 rows of 144 bits in four DP16KD, one row per ID and direction. Each request
that finishes in time is put in a done queue of 64 entries (16 in the release 1.0 configuration), and a
read-modify-write pipeline of three stages takes it from there, with the row written in the cycle
before forwarded to the next operation on it. A register read of the statistics is an operation of the same pipeline and goes ahead of the
done queue, so its answer time is fixed and a read never waits for traffic. A request that finds the
done queue full is counted in PORT_STATISTICS_LOST and in neither the latency statistics nor the
histogram. A statistics clear and a core reset empty the queue, and the requests in it are counted
nowhere.

Latency histogram
-----------------

The field upgrade adds a latency histogram of 512 bins of 32 bits to each port's statistics unit. It
counts the event of the latency statistics, a request whose last piece landed in time, with the same
latency in core cycles, while PORT_HISTOGRAM_CONTROL enables it and the request passes its filter. The
filter takes every request, those of one direction (match direction set), those of one ID in both
directions (match ID set) or those of one ID and direction (both set).

With offset O from PORT_HISTOGRAM_OFFSET and width k from PORT_HISTOGRAM_CONTROL, a request of latency
L is counted in one bin.

.. list-table:: Histogram bins
   :header-rows: 1
   :widths: 40 60

   * - Bin
     - Latencies counted
   * - 0
     - L < O
   * - 1 + floor((L - O) / 2^k), 1 to 510
     - O <= L < O + 510 x 2^k
   * - 511
     - L >= O + 510 x 2^k

The bin edges are computed in 33 bits, so a bin whose lower edge lies at or above 2^32 stays empty. A
bin saturates at 2^32 - 1 and never wraps. At 22.2 M/s into one bin it saturates after 193 s. The reset
values (enabled, every request, O = 0, k = 2) give 4-cycle bins from 0 to 2,040 cycles (27.2 us), which
covers the reset TIMEOUT of 1,500 cycles.

The bins take rows 32 to 159 of the latency table's four DP16KD, four to a row. Bin b is held in row
32 + floor(b / 4), in the 36-bit lane b mod 4 of the row. Bits 31:0 of the lane hold the count, and bit
32 marks a lane written since its row became valid. Each of the 128 rows has a valid bit in flip-flops,
and a row that is not valid reads as four empty bins. A clear therefore empties every bin in one cycle,
and no walk holds the pipeline. Each DP16KD holds one lane and has a write enable of its own, so a bin
write covers its own lane only. The first write to a row that is not valid covers all four lanes and
clears the mark of the other three.

A done request takes two operations of the pipeline, one on its latency row and a later one on its
bin row, and a register read takes one. The bin is computed in the cycle after the latency row's
operation and waits for a free slot. The queue gives out a request only while no bin waits, so the
operations of two requests can interleave (latency, latency, bin, bin). A register read goes ahead of
both. At most two bins therefore wait, and a latency operation never follows another two slots
behind, so the forward of a whole latency row at capture serves register reads only. Both rules are
assertions in every simulation of the field upgrade and are left out of synthesis. With clear on read set (PORT_HISTOGRAM_CONTROL bit 1) a bin read is a read-modify-write that
returns the count and writes 0, forwarded like an increment. An increment that the pipeline took before the read is in the count returned, and one taken
after it is in the emptied bin, so every count is returned by exactly one read. A read with clear on
read cleared returns the bin with every increment taken before it and changes nothing.

The done queue drains at one request every two core cycles (37.5 M/s), less one slot per statistics
read. Every statistics read takes a slot, whether or not it needs the table. A burst of N done requests arriving at up to 40 M/s (write acknowledgements, eight to a frame),
with R statistics reads in the same time, leaves a backlog of at most N/16 + 4 + R/2. At 160
outstanding the SoC can hold 160 write acknowledgements and release them while the engine refills the
freed tags at 15.4 M/s, which gives about 260 acknowledgements in 6.5 us. In the field upgrade a
statistics read is an access of eight core cycles, because its answer comes from the last stage of
the pipeline, one cycle later than in release 1.0. The register file therefore takes at most 61
statistics reads in 6.5 us. The backlog then stays at or below 16.3 + 4 + 30.5 = 51 of 64 entries, and
no request is lost.

A request waits longest behind a full queue and two waiting bins, which is 130 slots. With a
statistics read in one slot of eight this takes 149 core cycles. The paths from the judge into the
queue and from the register file to the unit add about 6 cycles, so a request is binned at most
155 cycles (2.1 us) after it landed. This is the band given below for settings changes and clears.

PORT_HISTOGRAM_CONTROL and PORT_HISTOGRAM_OFFSET can be written at any time. A change does not move,
clear or rescale counts already in the bins. Each request is binned with the settings in force in the
cycle after the pipeline takes it from the done queue. A request whose last piece landed more than
2.1 us before the register write is therefore binned by the old settings, and one that landed after
the write's answer by the new ones.

The per-port clear (PORT_HISTOGRAM_CONTROL bit 31) empties the port's bins and leaves its latency
statistics and error counters and every other port untouched. It applies between two operations of
the pipeline. A request whose bin operation came before it is emptied with the bins, and one whose bin
operation came after it is counted in the new bins, so a request that landed within 2.1 us before the
clear can be in either. A statistics clear and a core reset empty the bins of every port together with
the latency statistics. Bins read 0 from the first cycle after any of these clears.

In the release 1.0 configuration the statistics unit has no histogram. PORT_HISTOGRAM_CONTROL,
PORT_HISTOGRAM_OFFSET and the histogram window read ``0xDEAD_BEEF`` and ignore writes. The unit keeps
the released done queue of 16, so the burst above can lose requests there, each counted in
PORT_STATISTICS_LOST. It answers a statistics read in an access of seven core cycles, and only the
register reads that need the latency table hold its queue.


Memory
======

SDRAM map
---------

The SDRAM is 512 Mb, x32, 4 banks of 8,192 rows of 512 columns, run at 133.33 MHz with CAS latency 3.
Addresses are 24-bit word addresses.

.. list-table:: SDRAM map
   :header-rows: 1
   :widths: 30 20 50

   * - Word addresses
     - Size
     - Use
   * - ``0x00_0000`` to ``0x7F_FFFF``
     - 32 MB
     - scripts and host buffers
   * - ``0x80_0000`` to ``0xFF_FFFF``
     - 32 MB
     - log ring, up to 2^21 records of 16 bytes

The controller maps word address A to bank ``{A[23], A[9]}``, row ``A[22:10]`` and column ``A[8:0]``.
The log ring therefore lies in banks 2 and 3 and the scripts in banks 0 and 1, and the log never
closes a row that a fetch has opened. The controller keeps one row open per bank.

Bandwidth
---------

The peak is 133.33 MHz x 4 bytes = 533 MB/s, and descriptor fetch, logging and host traffic must fit in
70% of it, 373 MB/s. The arbiter caps each client, and the sum holds by construction.

.. list-table:: Client caps
   :header-rows: 1
   :widths: 28 20 52

   * - Client
     - Cap
     - Basis
   * - host DMA
     - 60 MB/s
     - line rate of the 8-bit FIFO at 60 MHz, reached in 16-word commands (section `Host charge`_)
   * - descriptor fetch
     - 4 x 15 MB/s
     - 32-byte descriptors, loops replayed from the window
   * - log merge
     - 4 x 50 MB/s
     - 16-byte records, errors and sampled trace, one record per 24 core cycles per port
   * - **total**
     - **320 MB/s**
     - **86% of 373 MB/s**

At minimum-size traffic on all four ports (4-byte reads, 22.2 M/s each):

* Trace sampled 1 in 64 gives 347 k records/s, 5.6 MB/s per port and 22.2 MB/s for all four, far below
  the log cap. Errors come on top up to 3.1 M records/s per port, beyond which they are dropped and
  counted.
* A script streamed from SDRAM stays within 15 MB/s when each descriptor covers at least
  22.2 M/s x 32 bytes / 15 MB/s = 47.4, so 48 requests. Loops replayed from the window cost nothing.
* Host traffic is at most 60 MB/s. A MEM_WRITE of 1,024 words carries 99.8% payload.

Cycle budget
------------

The caps are in bytes, but the controller also spends cycles on every command. A command of N words
takes N + 2 cycles when its row is open, because a new command is taken only after the last one has
left and its row is looked up in the next cycle. A row change adds 6 cycles, the precharge with tRP
(3 cycles) and the activate with tRCD (3 cycles). After a write the precharge must also wait tWR
(3 cycles) from the last word. The two turnaround cycles of the next command fall in that wait, so
there are tWR + tRP + tRCD = 9 cycles from the last word of a write to the first word of the next
command in another row, and a command with a row change takes N + 8 cycles. A command that runs from
the last column of a row into the next row changes row again in its middle. The controller waits
2 cycles for its row flags and then spends tRP and tRCD once more, so such a command takes up to
N + 16 cycles. A refresh every 1,000 cycles costs at most 25 cycles, counting the precharge of all
banks, tRFC and the four rows opened again afterwards.

The arbiter grants at most one command every six mem cycles, or 22.2 M commands/s. The densest mix of
clients needs 7.5 M commands/s (1.875 M of fetch, 3.125 M of four-record log commands at the log's cap
and 2.5 M of host single words), so the spacing limits no client.

.. list-table:: Cycles of one command of N words
   :header-rows: 1
   :widths: 40 30 30

   * - Row state
     - Cycles
     - 1 word
   * - row open
     - N + 2
     - 3
   * - row change
     - N + 8
     - 9
   * - row change and a row end
     - N + 16
     - 17

Each client has its own worst command mix. Descriptor fetch reads 8 words from a multiple of 8, so
it never reaches a row end and its worst command takes 16 cycles. The log merge writes one record or
four records of 4 words each from a multiple of 4 words, and at its cap it writes in fours (see
below). Its records are written in ring order, so a four-record command crosses a row end at most
once in 512 words, which adds 8 cycles to one command in 32. The host is charged in cycles, with its
worst case for every command (section `Host charge`_), so its share is fixed at 22.5 M cycles/s.

In the worst case every client runs at its cap and every command changes row.

.. list-table:: Cycles at the caps with a row change on every command
   :header-rows: 1
   :widths: 26 14 14 16 14 16

   * - Client
     - Cap
     - Command
     - Commands/s
     - Cycles each
     - M cycles/s
   * - host DMA
     - 22.5 M cycles/s
     - any
     -
     - charged
     - 22.5
   * - descriptor fetch
     - 4 x 15 MB/s
     - 8 words
     - 1.88 M
     - 16
     - 30.0
   * - log merge, four records a command
     - 200 MB/s
     - 16 words
     - 3.13 M
     - 24, and 32 at a row end
     - 75.8
   * - refresh
     -
     -
     - 0.13 M
     - 25
     - 3.3
   * - **total**
     -
     -
     -
     -
     - **131.6 of 133.3**

The log's row ends come to 3.13 M / 32 x 8 = 0.8 M cycles/s. The caps are therefore met in cycles,
with 1.7 M cycles/s to spare, whatever the sizes and addresses of the host's packets. With one record
per command the log would need 12.5 M x 12 = 150 M cycles/s on its own. The other clients leave it
133.3 - 22.5 - 30.0 - 3.3 = 77.5 M cycles/s, which carry 6.5 M single records/s (103 MB/s).

The log merge therefore writes four consecutive records of one port in one 16-word command whenever
that port's record FIFO holds at least five records behind the one at its output and its cap allows
four, and a single record otherwise. A port with five or more records waiting is offered only in fours
(section "Records"), so a port at its cap costs 3.125 M / 4 commands/s. A log that the controller
cannot serve one record at a time backs up in the FIFOs and moves to four-record commands by itself,
and what still does not fit is dropped and counted in the port's LOG_DROPPED. A four-record command
never runs past the end of the ring or past the records that remain of POST_COUNT after a trigger.
The log has banks 2 and 3 to itself, so in practice its rows change only once every 32 commands or
after a host access to the ring, and the real margin is larger.

Host charge
-----------

The arbiter charges the host in mem cycles and the other clients in words. A host command of N words
is charged N + 8 cycles, or N + 16 when it runs into the next row, which the arbiter finds from the
column of its start address and N. The arbiter cannot see which rows are open, so a host command that
finds its row open still pays for a row change. The host's tokens grow by 11,059/65,536 of a cycle in
every mem cycle, which is 22.5 M cycles/s, and stop growing at 32 cycles. A command is granted only
when the tokens cover its whole charge.

The allowance is what 16-word commands need at the bridge's 60 MB/s (0.94 M commands/s x 24 cycles),
so packets of 16 words or more keep the bridge's rate. Shorter commands get fewer bytes from the same
cycles, and a host that sends short packets slows itself without taking cycles from the log or the
fetches.

.. list-table:: Host rate at its allowance
   :header-rows: 1
   :widths: 40 20 20 20

   * - Host commands
     - Charge (cycles)
     - Commands/s
     - Rate
   * - 16 words
     - 24
     - 0.94 M
     - 60.0 MB/s
   * - 16 words across a row end
     - 32
     - 0.70 M
     - 45.0 MB/s
   * - 4 words
     - 12
     - 1.88 M
     - 30.0 MB/s
   * - 2 words across a row end
     - 18
     - 1.25 M
     - 10.0 MB/s
   * - 1 word
     - 9
     - 2.50 M
     - 10.0 MB/s

The host DMA splits a packet into 16-word commands from its start address (section "Host
interface"), so a packet of 1,024 words from a start that is not a multiple of 16 words crosses two
row ends, which costs it about 1% of its rate. A read of the log ring in 4 KB blocks starts on a
multiple of 1,024 words and needs at least 54 MB/s. The old byte cap of 60 MB/s (15 M words/s) read
as 15 M cycles/s would give such reads 40 MB/s, which is why the allowance is 22.5 M cycles/s.

The charge is a fix of the budget and is built into both configurations. In release 1.0 the host was
charged by words, so packets of fewer than 16 words at the full host rate cost up to 9 cycles a word
and could take the log below its cap. The fix changes no register. REG_MEM_BYTES still counts the
bytes that each client moved, and a host that sends short packets only sees them answered later.

The memory unit bench checks this budget in its worst-case runs, with every client at its cap and a
row change on nearly every command. The host sends 16-word commands in one run, 1-word reads and
writes spread over 32 rows in another, and 2-word commands that each cross a row end in a third. The
bench fails when any client falls below 97% of its cap, when the host moves more than 102% of the
rate in the table above, when a command takes more cycles than its row state allows, or when the
host's tokens do not cover a debit.

Client resets
-------------

Each client's link to the controller stays in reset until 16 mem cycles after the client's own reset
has ended, and the controller drops every word that returns for a client in reset. The controller also
keeps a generation bit per client, which steps as the link leaves reset and is carried by each read
in the delay line. A word whose generation no longer matches is dropped, so a link reset shorter than
the read latency cannot deliver a word issued before it. The memory unit bench shows both with a
2-cycle and a longer client reset on the controller alone (``tb_generation``).

Descriptor fetch
----------------

Each bus engine keeps one 8-word fetch command in flight and fetches up to 32 descriptors ahead of the
one it executes. The arbiter grants a client only when its tokens cover the whole command, and the
tokens of a client that waits grow to at most 32 words. After a pause a fetch can therefore run four
descriptors ahead of its cap, and from then on it gets one descriptor every 32 bytes / 15 MB/s =
2.13 us.

A script of 48-request descriptors at the line rate of 22.2 M requests/s needs one descriptor every
48 / 22.2 M/s = 2.16 us, which is 14.8 MB/s of fetch. The cap alone would allow
15 MB/s / 32 bytes x 48 = 22.5 M requests/s. The link and not the fetch therefore sets the rate of the
densest script that the specification allows, and the fetch runs 1.3% below its cap.

Because only one command is in flight, the fetch keeps up only while its round trip stays below
2.16 us. A fetch command waits at most for the command in progress, one command of each of the five
other clients (round robin) and one refresh. A host or log command of 16 words that changes row and
crosses a row end takes 32 cycles, so that is 32 + 32 + 32 + 3 x 16 + 25 = 169 cycles (1.27 us), and
its own command takes 16 cycles (0.12 us) more. The crossings and registers between the engine and
the arbiter add about 0.37 us, taken from the round trip of 30 to 33 core cycles that an idle memory
gave in memory_worst_short (run record "Streamed-script rate"). The worst round trip is therefore
about 1.8 us and leaves 0.4 us in hand.

Read calibration
----------------

Once the mode register is loaded, the controller measures its read latency on word 0. It reads the
word and keeps the 32 cycles that follow the read, writes the pattern ``0xA55A_3CC3`` to the word,
reads it again and takes the first of the 32 cycles that returns the pattern as the latency. It then
writes the word back from the sample kept at that latency and precharges all banks. REG_MEM_STATUS
gives the latency in bits 12:8 and sets bit 0, and the controller starts to serve its clients.

The calibration fails when no cycle returns the pattern, for example because a data line is stuck.
The controller then still writes word 0 back and precharges all banks. It sets bit 1 of
REG_MEM_STATUS and leaves bit 0 and bits 12:8 at 0. From then on it issues nothing but an auto refresh
every 1,000 cycles, so the SDRAM keeps its contents and no row stays open. It stays failed until the
mem domain is reset again (power-on, lock loss of PLL_L or bit 1 of REG_CONTROL), which runs the
power-up sequence and the calibration again. A core reset does not end it.

A failed calibration has no latency of its own, so word 0 is written back from the sample at the
latency of the last calibration that passed since configuration. That sample was read through the
same faulty lines, and the bits of a stuck line are lost from word 0. If no calibration has passed
since configuration, the word written back is undefined.

While the calibration has failed the memory is not ready, and the clients are held as during the
wait after a memory reset (section "Memory reset"). The bus engines issue no fetch, the log builders
keep records in their FIFOs and count what does not fit as dropped, and the host receives error
``0x04`` for a MEM_READ or MEM_WRITE (interface manual, section "Host packets"). Bit 20 of REG_STATUS
stays 0.

Host interface
==============

The host talks to the card through packets over the 8-bit sync FIFO, executed strictly in order. Their
format, error codes and timing are given in the interface manual, section "Host packets". The bridge
reaches the register bus through the core with one access in flight.

The register file sits with the bridge and the memory unit along the top of the device, away from the
ports. Each port takes its settings, its start, stop and retrain pulses and the statistics clear through
two plain registers, a relay and one placed beside the port, so every one of them reaches the port two
core cycles after the register file holds it, and their order is kept. The flush of a log clear does not
take the relay. The log merge drives it to every log builder and, for a joint clear, to every
statistics unit in the flush cycle itself, because both must change over on the same event. Each port also counts its own copy of the core cycle
counter from the same core reset, so the time stamps of its records equal ``REG_TIME_LOW`` in every
cycle. The register file samples every status input on arrival, so a read returns the status of one
core cycle before the access. The host DMA splits a memory
packet into commands of 16 words from its start address, and a last shorter one. A packet that starts
on a multiple of 4 words therefore keeps each log record in one command, and one that starts on a
multiple of 8 keeps each descriptor in one command.

The bridge gives bytes to the host at one a bridge cycle, as fast as it takes them. A byte that the
bridge refuses stays on the pins until it is taken, so the host receives every byte of a reply exactly
once and in order under any pattern of refusals. A host that reads the log ring in MEM_READ packets of
1,024 words must get at least 54 MB/s, nine tenths of the bridge's 60 MB/s. The interface manual gives
the pin behaviour and the measured rate in section "USB FIFO bridge".

Register map
------------

Registers are 32 bits at byte addresses. Reading an address that is not listed returns ``0xDEAD_BEEF``,
and writing it has no effect. Each access is acknowledged. Writes to read-only registers and to
read-only bits have no effect. Self-clearing bits (SC) read 0. Unless stated otherwise, counters are
cleared by a core reset and wrap. The statistics clear bit clears PORT_LOG_DROPPED, the error counts,
PORT_STATISTICS_LOST, the latency statistics and the histogram. A joint clear (bits 2 and 5 of
REG_LOG_CONTROL) clears PORT_LOG_DROPPED and the error counts only. PORT_ISSUED, PORT_COMPLETED,
PORT_CRC_ERRORS, PORT_RETRAINS and PORT_FRAMES count from the last core reset and are not cleared by
it, as in release 1.0. The clamps of REG_LOG_RING_SIZE and PORT_OUTSTANDING_LIMIT compare the whole
written word, and TIMEOUT and QUARANTINE take bits 30:0 of it.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 20 10 20 40

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x0000``
     - REG_ID
     - RO
     - ``0x5345_5131``
     - identifier
   * - ``0x0004``
     - REG_VERSION
     - RO
     - see bits
     - 31:16 version, 15:8 minor version, 0 histograms present. ``0x0002_0401`` in the field upgrade
       (release 2.4, ``0x0002_0301`` in release 2.3, ``0x0002_0201`` in release 2.2, ``0x0002_0101`` in
       release 2.1 and ``0x0002_0001`` in release 2.0) and ``0x0001_0400`` in the release 1.0
       configuration (release 2.4, ``0x0001_0300`` in release 2.3, ``0x0001_0000`` before it and in
       the released golden image). Every build of the release 1.0
       configuration reads version 1 with bit 0 clear, and only the minor version tells them apart
   * - ``0x0008``
     - REG_CONTROL
     - SC
     - 0
     - 0 core reset, 1 memory reset, 2 statistics clear
   * - ``0x000C``
     - REG_STATUS
     - RO
     - see bits
     - one bit per port in each group: 3:0 link_up, 7:4 running, 11:8 done, 15:12 error_stop, 19:16
       table_ready, then 20 memory ready, 21 log frozen
   * - ``0x0010``
     - REG_TIME_LOW
     - RO
     - 0
     - bits 31:0 of a 64-bit core cycle counter. Reading it latches bits 63:32 into REG_TIME_HIGH.
   * - ``0x0014``
     - REG_TIME_HIGH
     - RO
     - 0
     - bits 63:32 as latched
   * - ``0x0018``
     - REG_LOG_WRITTEN
     - RO
     - 0
     - 21:0 records written by the merge since the last log clear, modulo 2^22 (power-on and log
       clear only)
   * - ``0x001C``
     - REG_LOG_RING_SIZE
     - RW
     - 21
     - 4:0 k, for a ring of 2^k records. A written value below 10 is stored as 10 and one above 21 as
       21. The merge takes it at power-on and at each log clear.
   * - ``0x0020``
     - REG_LOG_CONTROL
     - RW
     - ``0x0000_0001``
     - 0 enable, 1 arm trigger, 2 clear (SC), 3 host trigger (SC), 4 keep unread records (section
       "Unread records"), 5 a clear also clears the class counts and PORT_LOG_DROPPED (field upgrade
       only, reads 0 in the release 1.0 configuration, section "Ring, trace and trigger")
   * - ``0x0024``
     - REG_LOG_POINTER
     - RO
     - 0
     - 20:0 index of the next ring slot, below 2^k (power-on and log clear only). Reading it latches
       the wrap count into REG_LOG_WRAPS.
   * - ``0x0028``
     - REG_LOG_WRAPS
     - RO
     - 0
     - ring wraps, as latched by the last read of REG_LOG_POINTER, or 0 after a core reset. The count
       behind it is cleared only at power-on and by a log clear.
   * - ``0x002C``
     - REG_LOG_TRIGGER
     - RO
     - 0
     - 0 armed, 1 triggered, 2 frozen, 3 host trigger, 5:4 triggering port, 31:11 ring index of the
       trigger MARK
   * - ``0x0030``
     - REG_LOG_POST_COUNT
     - RW
     - ``0x0010_0000``
     - 20:0 records written after the trigger MARK before the freeze
   * - ``0x0034``
     - REG_LOG_DROPPED
     - RO
     - 0
     - records voided by a memory reset (power-on and log clear only)
   * - ``0x0038``
     - REG_LOG_READ
     - RW
     - 0
     - 21:0 records the host has read since the last log clear, modulo 2^22. Moved on by the card as
       it overwrites unread records (power-on and log clear only)
   * - ``0x003C``
     - REG_LOG_OVERRUN
     - RO
     - 0
     - records lost to a full ring (power-on and log clear only)
   * - ``0x0040``
     - REG_MEM_STATUS
     - RO
     - 0
     - 0 ready, 1 read calibration failed (held until the next memory reset, with bits 0 and 12:8 at
       0), 12:8 measured read latency in mem cycles
   * - ``0x0044`` + 4c
     - REG_MEM_BYTES
     - RO
     - 0
     - bytes moved for client c (0 to 3 fetch of port 0 to 3, 4 log, 5 host), cleared by a memory
       reset
   * - ``0x0060``
     - REG_FLASH_CONTROL
     - RW
     - 0
     - 0 select (drives the flash chip select low while 1), 1 start (SC, reads as busy), 2 capture
       received bytes, 23:16 bytes to shift minus 1
   * - ``0x0064``
     - REG_FLASH_DATA
     - RW
     - 0
     - a write of 7:0 adds a byte to the 256-byte transmit buffer, and a read of 7:0 takes the oldest
       byte from the 256-byte receive buffer
   * - ``0x0068``
     - REG_FLASH_STATUS
     - RO
     - 0
     - 0 busy, 1 refused (sticky until select is cleared), 12:4 bytes in the transmit buffer, 24:16
       bytes in the receive buffer
   * - ``0x006C``
     - REG_BOOT
     - RW
     - see bits
     - 0 golden image (RO, 1 only in the golden build), 1 pointer unlock (cleared after an erase or
       program of the pointer block)

Port p has its registers at ``0x1000 + p x 0x1000`` plus the offset below. Registers marked "idle only"
take a write only while the port is not running and has no request outstanding. Other writes to them
have no effect.

.. list-table:: Port registers
   :header-rows: 1
   :widths: 10 22 12 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - PORT_CONTROL
     - RW, SC
     - 0
     - 0 enable link, 1 start (SC), 2 stop (SC), 3 retrain (SC), 4 trace enable
   * - ``0x004``
     - PORT_STATUS
     - RO
     - 0
     - 0 link_up, 1 running, 2 done, 3 error_stop, 4 table_ready, 7:5 training state, 11:8 stop reason
   * - ``0x008``
     - PORT_SCRIPT_BASE
     - RW, idle only
     - 0
     - 23:0 word address of the first descriptor, bits 2:0 read 0
   * - ``0x00C``
     - PORT_OUTSTANDING_LIMIT
     - RW, idle only
     - 128
     - 8:0, 1 to 160, with 0 stored as 1 and values above 160 as 160
   * - ``0x010``
     - PORT_TIMEOUT
     - RW, idle only
     - 1,500
     - 30:0 core cycles, 0 is stored as 1
   * - ``0x014``
     - PORT_QUARANTINE
     - RW, idle only
     - 3,000
     - 30:0 core cycles, 0 is stored as 1
   * - ``0x018``
     - PORT_SAMPLE_SHIFT
     - RW
     - 6
     - 4:0, trace 1 in 2^k
   * - ``0x01C``
     - PORT_TRIGGER_MASK
     - RW
     - 0
     - 15:0, one bit per record class
   * - ``0x020``
     - PORT_EPOCH
     - RO
     - 0
     - 3:0 current epoch (power-on only)
   * - ``0x024``
     - PORT_ISSUED
     - RO
     - 0
     - requests issued, repairs included
   * - ``0x028``
     - PORT_COMPLETED
     - RO
     - 0
     - requests whose last piece landed in time
   * - ``0x02C``
     - PORT_OUTSTANDING
     - RO
     - 0
     - 8:0 live requests
   * - ``0x030``
     - PORT_CRC_ERRORS
     - RO
     - 0
     - frames dropped by the receiver
   * - ``0x034``
     - PORT_RETRAINS
     - RO
     - 0
     - link-downs of an up link
   * - ``0x038``
     - PORT_LOG_DROPPED
     - RO
     - 0
     - records of the port not handed to the merge
   * - ``0x03C``
     - PORT_FRAMES
     - RO
     - 0
     - good frames received
   * - ``0x040``
     - PORT_SCRIPT_POINTER
     - RO
     - 0
     - 23:0 word address of the descriptor being executed, and after an error stop that of the
       descriptor that stopped the script
   * - ``0x044``
     - PORT_HISTOGRAM_CONTROL
     - RW, SC
     - ``0x0002_0001``
     - field upgrade only: 0 enable, 1 clear on read, 2 match direction, 3 match ID, 4 direction
       (0 read, 1 write), 11:8 ID, 19:16 width k (bins of 2^k core cycles), 31 clear this port's bins
       (SC)
   * - ``0x048``
     - PORT_HISTOGRAM_OFFSET
     - RW
     - 0
     - field upgrade only: 31:0 offset in core cycles
   * - ``0x100`` + 4c
     - PORT_ERROR_COUNT
     - RO
     - 0
     - records of class c (c = 0 to 15, where 13 to 15 read 0)
   * - ``0x140``
     - PORT_STATISTICS_LOST
     - RO
     - 0
     - requests that found the statistics unit's done queue full
   * - ``0x144`` to ``0x3FC``
     - none
     - RO
     - 0
     - inside the statistics window, read 0 in both configurations, as in release 1.0
   * - ``0x400`` + 32s + 4i
     - PORT_LATENCY
     - RO
     - see text
     - latency statistics, see below
   * - ``0x800`` + 4b
     - PORT_HISTOGRAM
     - RO
     - 0
     - field upgrade only: bin b (b = 0 to 511) of the latency histogram, emptied by the read while
       clear on read is set (section `Latency histogram`_). Reads ``0xDEAD_BEEF`` in the release 1.0
       configuration

The latency window holds one 8-word set per ID and direction, s = 2 x id + op. Word i of a set is
MIN (i = 0, reset ``0xFFFF_FFFF``), MAX (1), SUM_LOW (2), SUM_HIGH (3, bits 15:0) and COUNT (4). Words 5
to 7 read 0. Reading SUM_LOW latches SUM_HIGH of the same set.

.. list-table:: Training state in PORT_STATUS 7:5
   :header-rows: 1
   :widths: 12 88

   * - Value
     - State
   * - 0
     - link disabled
   * - 1
     - receive path held in reset before a new attempt
   * - 2
     - waiting for the receive clock
   * - 3
     - eye scan, centre, verify and deskew
   * - 4
     - aligned and sending pattern B, waiting for pattern B
   * - 5
     - sending READY, waiting for READY_ACK
   * - 6
     - sending data frames in the new epoch, waiting for the first to leave
   * - 7
     - up

.. list-table:: Stop reason in PORT_STATUS 11:8
   :header-rows: 1
   :widths: 12 88

   * - Value
     - Reason
   * - 0
     - none
   * - 1
     - request would cross a 64-byte block
   * - 2
     - unknown descriptor op
   * - 3
     - bad LOOP
   * - 4
     - repair failed (third counted failure)
   * - 5
     - repair cut by retrains (fourth cut)

With ``enable`` clear, the port holds its link down and sends pattern A. Start is taken only while the
port is not running, and clears ``done``, ``error_stop`` and the stop reason. Stop ends issuing at the
next request boundary, and ``running`` falls when the last outstanding request has retired and no
repair is pending. ``done`` is set only by END, in the cycle in which ``running`` falls.


Flash and configuration
=======================

The card boots from a 128 Mb SPI flash (assumed size) in master SPI mode. The layout relies on the
ECP5 dual-boot mechanism described in the "ECP5 and ECP5-5G sysCONFIG Usage Guide", in its material on
master SPI configuration and on dual boot and multi-boot, and in the technical note "LatticeECP3,
LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature". The device loads the pattern at
address 0, which is a jump command to one of the two image slots. If that load fails, it reads the
jump command held in the last 256 bytes of the flash and loads the golden image it points to.

.. list-table:: Flash layout
   :header-rows: 1
   :widths: 30 20 50

   * - Byte addresses
     - Size
     - Content
   * - ``0x00_0000`` to ``0x00_FFFF``
     - 64 KB
     - boot pointer, a jump command to the update slot or to the golden image
   * - ``0x10_0000`` to ``0x4F_FFFF``
     - 4 MB
     - golden image
   * - ``0x50_0000`` to ``0x8F_FFFF``
     - 4 MB
     - update slot (production image or the field upgrade)
   * - ``0xFF_0000`` to ``0xFF_FFFF``
     - 64 KB
     - jump table at ``0xFF_FF00``, pointing to the golden image

Images
------

``make flash-image`` builds the flash contents in ``build/flash``. The update slot holds the field
upgrade (``FIELD_UPGRADE`` 1), packed by ecppack from the routed configuration of the committed seed. The
golden image is the release 1.0 configuration (``FIELD_UPGRADE`` 0) with the top-level parameter
``GOLDEN`` set to 1. It comes from its own synthesis and place and route on the seed in
``flow/golden_seed`` unless ``GOLDEN_SEED`` names another. A golden build reads bit 0 of REG_BOOT as 1, so
the host can tell that a fallback has happened. The golden run must meet every clock on its own seed,
because its netlist is not the upgrade's, and ``make flash-image`` stops when it does not. Seed 2 is
committed for it because the golden build met every clock there in the release run of 34d7fe5 (core
83.17, mem 154.23 MHz) and again in the release run of the field upgrade at f8a3db4 (core 77.14, mem
134.55 MHz).

Both images are uncompressed, and each is placed after one erased page of 256 bytes, as the vendor
tools and ecpmulti place it. The configuration frames of an LFE5U-85F take 1,927,725 bytes whatever the
design, and the block RAM contents add the rest. In the release runs of 34d7fe5 and f8a3db4 each
image took 2,157,463 bytes with its lead page, 51% of the 4 MB slot.

``flow/flash_image.py`` lays out the images and writes the jump commands. Each jump command is 58 bytes:
16 dummy bytes, the preamble ``0xFFFF_BDB3``, 4 dummy bytes, a zero write to control register 0, the
JUMP command (``0x7E``) with read opcode ``0x03`` and the 24-bit target address, and 18 dummy bytes.

.. list-table:: Files of make flash-image
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``flash.bin``
     - the whole 16 MB flash as shipped: pointer to the update slot, golden image, field upgrade in the
       update slot and the jump table
   * - ``update.bin``
     - the update slot contents, written at ``0x50_0000`` by a field update
   * - ``pointer.bin``
     - the jump command to the update slot, written at address 0 in step 4 of an update
   * - ``update_pages.txt``
     - every page of ``update.bin`` in the form the testbench reads

ecpmulti cannot build this layout. It writes a whole bitstream at address 0, places the golden image
only after it, and serializes every input again with multi-boot set. The generator therefore does the
layout itself, and on every run it checks its jump command to ``0x50_0000`` byte for byte against the
jump table that ecpmulti writes for a golden image at that address. That run also confirms that
ecpmulti can read both bitstreams as LFE5U-85F bitstreams.

Flash engine
------------

The flash engine is a byte SPI engine in the core domain. It drives the configuration clock pin through
USRMCLK at 37.5 MHz (core clock divided by 2) in SPI mode 0. The host fills its 256-byte transmit
buffer through REG_FLASH_DATA, sets select, and starts a run of up to 256 bytes through
REG_FLASH_CONTROL. Bytes are shifted from the transmit buffer, or as ``0xFF`` once it is empty, and the
received bytes are kept in the receive buffer when capture is set. A page program of 256 bytes
therefore takes two runs within one select, the command and address first and then the data.

To protect the golden image and the jump table, the engine checks the first four bytes shifted after
select is set. Read (``0x03``), status read (``0x05``), write enable and disable (``0x06``, ``0x04``),
identification (``0x9F``) and release from power-down (``0xAB``) are accepted freely. Page program
(``0x02``), 4 KB erase (``0x20``) and 64 KB erase (``0xD8``) are accepted only when their address lies
in the update slot, or in the boot pointer block while the pointer unlock bit of REG_BOOT is set. The
address is checked before its last byte is shifted. Any other opcode or address is refused. The chip
select is then released before the command is complete, REG_FLASH_STATUS reports refused, and nothing
more is shifted until select is cleared. The refused run takes the rest of its bytes from the transmit
buffer unshifted. Bytes beyond the run stay there, and a run started while refused takes its count
from the buffer without shifting it.

Update
------

An update follows these steps:

#. Erase the update slot and program ``update.bin`` into it. Pages that are all ``0xFF`` can be skipped.
#. Read the whole slot back and compare it with the image on the host.
#. Check the image's bitstream header and CRC on the host.
#. Set the pointer unlock bit, erase the boot pointer block and program ``pointer.bin``.
#. Read the pointer back.

The new image is loaded at the next power-on or PROGRAMN. An interrupted update leaves the old pointer,
and an interruption during step 4 leaves an erased or partial pointer. If the pointer or the image it
names fails to load, the device falls back to the golden image through the jump table.

Verification
------------

The ``flash_update`` test (CI set) starts from a flash that holds the golden image's first two pages,
the jump table and a jump to the golden image at address 0. It checks that REG_BOOT bit 0 reads 0 in
both configurations without ``GOLDEN`` and that 14 commands are refused without reaching the flash: programs and erases
aimed at the golden image, the jump table and the pointer block without the unlock or outside every
region, and the chip erases (``0xC7``, ``0x60``) and the 32 KB erase (``0x52``). It then runs a whole
update and a second update cut by a core reset at each step. The pages it writes come from
``tests/cases/flash_update.txt``, which ``flow/flash_image.py --case`` writes from the images of
``make flash-image``: the erased lead page, the page holding the bitstream header and preamble, the
last page of the production image, both jump commands and the golden image's first two pages. The file
must be written again when the images change, and ``make flash-image`` fails at the first line in which
it differs from the images just built. The committed file was written from the seed 2 routings of both
images of release 2.2.

The ``flash_update_whole`` test (full set) writes every page of ``build/flash/update_pages.txt`` and
reads it back, so ``make flash-image`` must be run first. The short test moves about 3,800 bytes
through the engine in 4 ms of simulated time, which the bench runs in 359 s, so each byte costs about
1 us at the pins. Writing and reading back the whole image would take about 4.3 s of simulated time and
four to five days, and it has not been run.

What cannot be shown without a board is that the device follows the jump in the boot pointer, that a
failed load falls back through the jump table, that USRMCLK drives the flash clock after
configuration, and the timing of the real flash part.


Resets
======

Each clock domain has a synchronous, active-high reset from a ``reset_sync`` of that domain (asserted at
once, released after three cycles of the domain's clock). No interface accepts a transfer while the
logic behind it is in reset. Each ``async_fifo`` keeps ``write_ready`` low while
either of its sides is in reset, with the other side's reset brought over by ``bit_sync``, and both
sides of a FIFO are reset together. A domain whose clock stops simply freezes, and a monitor in the
core decides when to reset it.

.. list-table:: Domain resets
   :header-rows: 1
   :widths: 12 18 24 24 22

   * - Domain
     - Reset source
     - Its reset alone clears
     - Neighbours see
     - Crossings recover
   * - osc
     - power-on (end of configuration)
     - reset sequencer, clock monitors of PLL lock
     - all other domains held in reset
     - all resets released in order once each PLL locks
   * - tx_eclk, tx_sclk of a side
     - power-on, lock loss of PLL_L or PLL_R
     - framers, CRC, transmit FIFO read side of both ports of the side, ODDRX2F
     - both ports of the side go down within 3 core cycles and retrain once the reset has ended. The
       scoreboard flushes them. The other side runs on, and so does memory unless the PLL is PLL_L.
     - transmit FIFOs reset on both sides, ``request_ready`` low until the link is up again
   * - rx_eclk, rx_sclk of a port
     - power-on, receive clock loss, retrain
     - alignment, deskew, framer, frame store, receive FIFO write side
     - the port goes down (``link_down_pulse``), the scoreboard flushes, the other ports run on
     - receive FIFO reset on both sides, and completion delivery resumes only after link-up with
       ``table_ready``
   * - mem
     - power-on, PLL_L lock loss, memory reset bit (16 core cycles)
     - controller, arbiter, refresh timer and mem-side client FIFOs. The first SDRAM command is a
       precharge of all banks, 3 cycles after the reset (tWR), then a refresh every 1,000 cycles through
       the 200 us wait, then the SDRAM is initialised again
     - ``mem_ready`` falls and all unfinished commands are void
     - fetch resends its command, the log counts voided records in REG_LOG_DROPPED and the host
       DMA reports an error. Client FIFOs refuse writes until ``mem_ready``.
   * - core
     - power-on, PLL_C lock loss, core reset bit (held 16 core cycles)
     - engines, scoreboards (clearing walk follows), log builders, statistics, register bus, training
       control, flash engine, time counter
     - all ports retrain into a new epoch, bridge register requests wait and mem clients go idle
     - see `Core reset`_
   * - bridge
     - power-on, bridge clock loss
     - packet parser, host DMA, FIFO pin logic
     - a partial host packet is lost while the core and ports run on
     - register FIFOs reset on both sides, and DMA commands are released to mem only when complete

Receive clock loss
------------------

When a forwarded clock stops, its rx_sclk domain freezes. The port's rx domain drives a toggle signal
that the core watches through ``bit_sync``, and no change for 16 core cycles (213 ns) means the clock
is lost. The core then asserts the port's receive reset, raises ``link_down_pulse`` and switches its
transmitter to pattern A. The scoreboard flushes that port alone. When the toggle has been seen running
again for a qualification time of at most 1.0 us, the receive reset is released and training starts.
The far end, seeing pattern A, trains in parallel.

Core reset
----------

A core reset comes from power-on, lock loss of PLL_C or bit 0 of REG_CONTROL, whose write is
acknowledged before the reset starts. The reset is held for at least 16 core cycles.

Some state sits outside the core reset. The epoch counters are cleared only at power-on. The log ring
pointer, its wrap count, REG_LOG_DROPPED, REG_LOG_READ, REG_LOG_OVERRUN and the trigger state are
cleared only at power-on or by a log clear. REG_LOG_CONTROL is not, so a core reset returns the ring to
overwrite mode. A core reset voids the log's commands that are not confirmed as a memory reset does,
and the ring continues after the last confirmed record (section "Counts of the ring"). Every register of the register file returns to its reset value, so the ports are disabled and
their scripts stopped, and the host enables and starts them again. A core reset sends all
ports through training into a new epoch once they are enabled. Each receive path delivers nothing until the new epoch is set
and the clearing walk (256 entries, 3.4 us) has finished, so no completion of a request issued before
the reset is ever judged against the fresh table. A completion held in the fabric arrives later with
the old epoch and gives STALE_EPOCH. The log merge writes a MARK with reason 1 as its first record after
the reset.

During a core reset the transmit FIFOs, receive FIFOs and memory client FIFOs refuse writes from the
other side. Read data for a fetch that was in flight is discarded by the mem side. The bridge holds a
register access until the core is out of reset and then performs it, or answers it with an error after
its time limit (interface manual, section "Host packets").

Memory reset
------------

Bit 1 of REG_CONTROL resets the mem domain for 16 core cycles. The reset can cut off
the controller with rows open in every bank and a write just issued. Once the reset ends, the
controller waits 3 cycles for the write recovery time and precharges all banks as its first command.
It then issues a refresh every 1,000 cycles through the 200 us wait, because the SDRAM may fall at most
eight refreshes (70.3 us) behind, and an auto refresh must never reach an open bank. After the wait it
runs the power-on sequence (precharge of all banks, eight auto-refresh commands and the mode register)
and measures its read latency with a pattern that it writes to one word and restores afterwards
(section "Read calibration"). The contents of every other word are kept. At power-on no bank is open
and no refresh is issued during the wait.

Each client retires a command only on the controller's ``done``, and when ``mem_ready`` falls every
unfinished command is void. The fetch client sends its command again. The log merge counts each voided
record in REG_LOG_DROPPED. A slot whose write the reset cut can hold old, new or mixed words, and is
counted as overwritten (section "Counts of the ring"). The ring pointer lives in the core, and the ring
continues after the last confirmed record. The host DMA ends its packet with an error and the host sends
the packet again. A request presented in the first mem cycle after the reset waits in its client FIFO,
which accepts it only once ``mem_ready`` is set. During the 200 us the log builders keep records in
their FIFOs of 512 and count what does not fit as dropped.

Bridge clock loss
-----------------

When the USB cable is pulled, the bridge clock stops and the bridge domain freezes. The core and the
ports keep running, and no core handshake waits on the bridge. The response FIFO toward the bridge cannot
fill, because only one register access is in flight. The host DMA gives a write command to the
controller only when all its words are in the mem-side FIFO, and a read command only when the return
FIFO has room for all its words. The controller does not wait either. A monitor in the core sees the
bridge clock stop in the same way as a receive clock, holds the bridge domain in reset, and releases it
once the clock has been seen running again. A packet that was in progress is lost, and the host sends it
again.

Reset tests
-----------

Each reset is tested alone, in mid-traffic, with an access in the first cycle after it ends.

.. list-table:: Reset tests
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Case
   * - ``reset_core``
     - core reset on all four ports at full traffic, a completion presented in the first core cycle
       after it. No record may name a post-reset request.
   * - ``reset_memory``
     - memory reset while all ports log at their cap with a fetch in flight, a request in the first mem
       cycle after it. The ring continues, every record is in the ring or a drop count, and fetch
       resumes.
   * - ``reset_bridge``
     - bridge clock stopped and restarted in mid-traffic, a packet in the first bridge cycle after
       the reset
   * - ``reset_port``
     - one receive clock stopped. That port retrains within 50 us and the others are undisturbed.

The transmit side reset follows only a PLL lock loss and has no top-level test yet. The link unit
bench stops the transmit clocks for 2 us with the reset held in mid-traffic, and checks that the link
goes down, that no request is taken during the reset or in the first core cycle after it, and that
requests sent after the new link-up arrive intact with the credits balanced. The osc reset is
power-on, which each test starts from, and the four-state run checks that no control output is unknown
after it.

Four-state run
--------------

``make four-state`` simulates the whole card in Icarus from power-on, with every register that has
no initial value unknown until it is reset or loaded. Icarus cannot read the RTL, so Yosys elaborates
the same sources with read_slang, as synthesis does, and writes them as Verilog after ``proc`` and
before any optimisation or mapping. Icarus runs that with the project's models of the ECP5 clock and
I/O cells. The elaborated design holds a multiplexer for every if and case, so an unknown select gives
an unknown result where the RTL would take one arm, and the run is stricter than one of the RTL.
``make four-state`` elaborates the field upgrade and ``make golden-four-state`` the golden build
(``GOLDEN=1 FIELD_UPGRADE=0``). The script hands the configuration to the testbench as well, which
fails unless bit 0 of REG_VERSION and of REG_BOOT read back as that configuration sets them.

The testbench drives the 25 MHz oscillator, the 60 MHz bridge clock and a 200 MHz forwarded clock with
idle lanes on every receiver, so no link comes up. It models the SDRAM at CAS latency 3 and burst length
1, the bridge, and a flash that answers identification (``0x9F``) and read (``0x03``). The controller
keeps its full power-up count, so the run goes through the 200 us wait as the device does.
``sdram_dq`` and ``bridge_data`` are pulled down in the testbench, because the constraints give those
pins no PULLMODE and the ECP5 default is DOWN. A bus that nobody drives therefore reads 0 at the card.
Without the pull-down the read calibration compares undriven cycles with its pattern, and its result
is unknown.

.. list-table:: Four-state run traffic
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Traffic
   * - registers
     - once every reset has ended, REG_ID, REG_VERSION, REG_BOOT, REG_TIME_LOW and eight writes of
       REG_LOG_POST_COUNT, each read back and followed by a REG_STATUS read
   * - initialisation
     - REG_MEM_STATUS read every microsecond until it gives ready with the calibration passed
   * - reset MARK
     - REG_LOG_WRITTEN read until it gives 1, then a MEM_READ of ring slot 0, which must hold the MARK
       of reason 1
   * - scripts
     - a MEM_WRITE of 128 words at ``0x1000`` and a MEM_READ of them, one script for each port (DELAY,
       READ with count 0, FENCE and END), every port started and REG_STATUS read until all four are
       done, and REG_MEM_BYTES of each fetch client at least 128
   * - log clear and trigger
     - a log clear, then a host trigger, then a MEM_READ of ring slots 0 and 1, which must hold the
       MARKs of reasons 3 and 2
   * - flash
     - identification, which must give ``EF 40 18``, and a read of 4 bytes at ``0x10_0000``

The run ends 5 us after the last step, at about 283 us.

.. list-table:: Four-state checks
   :header-rows: 1
   :widths: 50 50

   * - Outputs
     - Checked
   * - ``sdram_clock``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_dqm``, ``bridge_rd_n``, ``bridge_wr_n``, ``bridge_oe_n``,
       ``flash_cs_n``, the flash clock at USRMCLK, the LVDS clocks and lanes, ``led`` and
       ``trigger_out``
     - whenever one of them changes
   * - ``sdram_bank`` and ``sdram_address``
     - at each SDRAM clock edge with a command, except refresh and a precharge of all banks, which
       take no address
   * - ``sdram_dq`` at a write, log ring writes (banks 2 and 3) counted apart
     - each write command, with every DQ pin driven by the card
   * - ``sdram_dq`` in other cycles
     - no bit at x, which would be an unknown drive or both ends driving
   * - ``bridge_data``
     - each byte that the bridge takes, which the card must drive, and the card never driving it
       while ``bridge_oe_n`` is low
   * - ``flash_mosi``
     - each rising flash clock while the flash is selected
   * - host responses
     - every response code, register value and MEM_READ word known and as expected

An output is unknown when it is x or z. The checks start once every reset has ended and run to the end.
The run passes with no unknown, every response as expected and at least 12 log record words (three
MARKs) written to the SDRAM. ``flow/four_state --plant`` forces the log merge's write data to x for
2 us from the flush cycle of the log clear, and passes only when the log record check reports it.

.. list-table:: Four-state results
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make four-state`` on the RTL of bcda41d
     - fails, with the first unknown at 214.30 us in the reply to a REG_LOG_WRITTEN read, and every
       checked output unknown from 214.96 us (172 s)
   * - the same with ``line_write`` of sdram_controller starting at 0, in a scratch copy
     - passes with 12 log record words, 130 other words written and 270 reads (83 s)
   * - the same scratch copy with ``--plant``
     - caught, eight log record words unknown from 256.95 us (120 s)
   * - ``make four-state`` and ``make golden-four-state`` on the RTL of a6c3874
     - both pass with 12 log record words, 130 other words written and 270 reads, REG_VERSION
       ``0x0002_0301`` and ``0x0001_0300``, REG_BOOT 0 and 1 (225 s and 228 s)
   * - the golden build's expectations on an elaboration of the field upgrade, in a scratch copy
     - fails with ``REG_VERSION 00020301 and REG_BOOT 00000000 are not those of GOLDEN=1 FIELD_UPGRADE=0``

The write pointer ``line_write`` of the controller's return delay line has neither a reset nor an
initial value. In the device it starts at 0 and any start value works, but in the run every marker
read back from the line is unknown. Once the calibration sets ``initialised`` at 211.79 us the
responses to every memory client are unknown, and the unknown spreads through the host interface to
the register bus and every output. The run record "Four-state run through SDRAM traffic" gives the
details.


Field upgrade
=============

One source tree builds two images, selected by the top-level parameter ``FIELD_UPGRADE``. The golden
image is the release 1.0 configuration built with ``GOLDEN`` set, and the field upgrade goes into the
update slot.

.. list-table:: Configurations
   :header-rows: 1
   :widths: 18 12 16 16 22 16

   * - Configuration
     - ``FIELD_UPGRADE``
     - REG_VERSION
     - Outstanding limit
     - Latency histogram
     - Flash slot
   * - release 1.0
     - 0
     - ``0x0001_0400``
     - 1 to 160
     - none, the window reads ``0xDEAD_BEEF``
     - golden image
   * - field upgrade
     - 1 (default)
     - ``0x0002_0401``
     - 1 to 160
     - 512 bins per port
     - update slot

The release 1.0 configuration keeps the registers, limits and formats of release 1.0, including an
outstanding limit register that takes 160. It is built from the same corrected sources as the field
upgrade, so it carries the fixes of the faults found in release 1.0 (the nested LOOP stop, the pointer
after an error stop, the bound on repairs cut by retrains, the bridge writing a byte every cycle,
the controller after a failed calibration and the host's charge in mem cycles). Release 1.0 was never run at full length with 160 outstanding, and the field
upgrade is the image verified at 160.

The field upgrade only adds to release 1.0. The flash layout, boot pointer, jump table, host packet
protocol, flash commands, log record format and every register of release 1.0 stay as they were,
apart from the version in REG_VERSION, and the upgrade adds PORT_HISTOGRAM_CONTROL,
PORT_HISTOGRAM_OFFSET, the histogram window and bit 5 of REG_LOG_CONTROL. A card of release 1.0 takes the upgrade through its own
flash update (section `Update`_), and host software of release 1.0 runs on it unchanged. Pins, I/O
standards, PLL settings and clock frequencies are identical in both images, which share one LPF.

With 160 requests live, 96 of the 256 tags remain for the free list and quarantine, and the table,
free list and quarantine FIFO keep their 256 places. At 22.2 M/s a limit of 128 sustains full rate up
to a round trip of 5.8 us and 160 up to 7.2 us. The sizes that 160 live requests set are derived in
`Sizes and margins`_, and they are the same in both configurations.

The upgrade may grow the scoreboard and the statistics unit by a tenth each. The growth is measured
out of context (``make ooc``, TRELLIS_COMB and DP16KD as nextpnr reports them) against the same unit of
the release run of 34d7fe5.

.. list-table:: Growth limits per unit
   :header-rows: 1
   :widths: 30 25 25 20

   * - Unit
     - Release 1.0
     - Limit
     - DP16KD
   * - statistics
     - 1,796 TRELLIS_COMB
     - 1,975
     - 4, no more
   * - scoreboard
     - 3,806 TRELLIS_COMB
     - 4,186
     - 7, no more

The register file and the whole device are reported beside these figures and have no limit of their
own. In the release run of the field upgrade (f8a3db4) the statistics unit took 2,980 TRELLIS_COMB and
4 DP16KD, over its limit, and the scoreboard 3,789 and 7. The register file grew from 3,161 to 3,433
and the device from 58,787 to 63,359 TRELLIS_COMB with 99 DP16KD in both.


Sizes and margins
=================

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 26 14 60

   * - Item
     - Size
     - Derivation
   * - SoC request pool
     - 128
     - 62 needed for a 2.78 us credit loop at 22.2 M/s, 5.8 us covered
   * - tag table
     - 256
     - one per 8-bit tag, 160 live at most, 96 spare for quarantine
   * - sweep period
     - 27.3 us
     - 256 entries x 8 cycles at 75 MHz
   * - clearing walk, flush
     - 3.4 us
     - 256 entries at one per cycle
   * - live requests
     - 160
     - the outstanding limit's top in both configurations
   * - spare tags
     - 96
     - 256 tags less 160 live, shared by the free list and quarantine
   * - quarantine
     - 40 us reset value
     - above the longest lateness tested (30 us), 19 of the 96 spare tags at a 1% drop rate and full
       load (section `Quarantine`_)
   * - sequence window
     - 256 of 32,768
     - 16-bit sequence numbers with at most 160 live, under the half range
   * - hazard filter read count
     - 8 bits
     - at most 160 reads live on one slot
   * - timeout
     - 20 us reset value
     - 1 to 110,000 cycles, the range of an exact order check
   * - guard band
     - 2 us
     - above the 1.6 us spread of the card's internal path
   * - receive frame store
     - 128 words
     - two frames of 33 words, filled at 50 M words/s and drained at 75 M/s
   * - transmit FIFO
     - 32 words
     - the message words of the longest frame
   * - payload buffer
     - 16 words
     - one piece while its header passes the pipeline
   * - record FIFO per port
     - 512 records
     - a flush of 160 RETRAIN records while the cap drains 11, three times over
   * - statistics done queue
     - 64 requests
     - backlog of at most 51 after 160 held write acknowledgements with the host reading statistics
       (section `Latency histogram`_). The release 1.0 configuration keeps the released 16.
   * - histogram rows
     - 128 of 480 free
     - 512 bins of 32 bits, four to a 144-bit row of the latency table's DP16KD
   * - log ring reserve
     - 2^(k-5) records
     - the ring's last 1/32 kept for errors in keep mode, 65,536 records in the full ring or 21 ms of
       one port's 3.1 M error records/s
   * - log records in flight
     - 16 records, 4 commands
     - at the 12.5 M records/s cap, 16 records allow 1.28 us (96 core cycles) from command to done
   * - descriptor window
     - 64
     - loop body of 32 plus 32 fetched ahead, one block RAM
   * - hazard filter
     - 1,024 slots
     - three block RAMs of 1,024 x 18
   * - retrain
     - 37.2 us
     - budget above, 50 us required

The requirement's figures were checked against each other. The three that meet a limit are kept as
stated and the arithmetic recorded here.

* 20 M completions/s against the link: 4-byte reads reach 22.2 M/s, 4-byte writes 15.4 M/s and a
  half-and-half mix 18.2 M/s, so 20 M/s holds for reads only (see `Rates`_).
* 160 pins of 205: four ports of ten pairs (80 pins), SDRAM 54, bridge 14, flash 3 and the oscillator
  1 give 152, and the LEDs and trigger pins of bank 7 bring the total to about 160.
* 70% of 533 MB/s: 373 MB/s against caps of 320 MB/s (86%), and 131.6 M of 133.3 M cycles/s in the
  worst case of row changes with tWR and row ends counted, whatever the host's packets (see
  `Cycle budget`_).


Protocol model results
======================

Two Murphi models check the protocol before the scoreboard RTL is written. Both run at the smallest
size at which requests collide, with two IDs, three tags and two pieces per request, and ``make
model`` runs them outside CI. Every configuration passes within five minutes, the largest pipeline run
with 8.3 million states and the link run with 20.6 million, and each of the eleven planted faults is
found. The model findings document gives the bounds of each run, what each model leaves out, and the
sixteen findings with their decisions and test cases (section "Findings and decisions").

The link model has the tester, the link in each direction and the SoC fabric as message-passing
processes. It covers requests with credits and the request-count healing, frames lost and duplicated on
the line, completions split, reordered across IDs, dropped, duplicated and delayed, and retraining with
epochs. A message that a state does not expect is an error. It checks that all credits are returned,
that same-ID order per direction is judged as specified, that each request ends in one
primary outcome, and that the link never deadlocks. It leaves out timing values, the CRC and the
receiver's hunting.

The pipeline model follows the scoreboard cycle by cycle with the tag table, the order state, the
tag-keyed bypass, the ID-keyed statistics forwarding, the free list with its quarantine, the sweep and
the retrain flush, with only the stalls and bypasses given above. An abstract judge takes each
operation whole as it is selected, and the pipeline must give the same records and entries. The model
checks ownership of each tag, the data seen by each operation, order, and the absence of deadlock. It
leaves out the payload compare, the statistics values and the log, and uses a reduced range of
sequence numbers.

The rows below were found by working the cases by hand while the decisions were written.

.. list-table:: Findings
   :header-rows: 1
   :widths: 40 40 20

   * - Finding
     - Decision
     - Test case
   * - A late copy that arrives after its tag left quarantine, but before reuse, found a FREE entry
       and was reported as DUPLICATE.
     - An entry keeps QUARANTINED until its tag is issued again.
     - ``late_sweep_range``
   * - A completion held across a retrain found its entry retired by the flush and was a second
       primary for one lost request.
     - STALE_EPOCH on an entry retired by retrain with the same generation is secondary.
     - ``clock_loss_held``
   * - A bad-status piece in the middle of a read was followed by further pieces that could each
       give BAD_STATUS.
     - BAD_STATUS is given once per request and later pieces are not compared.
     - ``smoke``
   * - An operation one, two or three cycles behind another on the same tag read the entry before the
       first one's write had landed, because the RAM returns old data on a read during a write.
     - Decide forwards from the write stage and the two entries written before it.
     - ``single_id_burst``
