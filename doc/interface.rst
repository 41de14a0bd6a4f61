=========================
serenje-seq interface
=========================

The card connects to the SoC under test through four LVDS link ports, to a 64 MB SDR SDRAM, to a
USB bridge with an 8-bit synchronous FIFO, and to the SPI configuration flash. This manual gives what is
seen at those pins and at the registers, and the outcome wherever two requests can meet on one address
or resource. Pin sites and banks are in the document titled "Pin and bank plan". Frame, message and
descriptor formats, the register map and the rules of the judge are in the serenje-seq
specification, which is the only place where the register map is given.

Figures marked *assumed* come from typical parts and the board as planned, not from measurement. They
are to be replaced when the board's parts are fixed.


Pins
====

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 22 30 10 18 20

   * - Interface
     - Signals
     - Pins
     - Standard
     - Banks
   * - LVDS port p (p = 0 to 3)
     - ``tx_clock_p[p]``, ``tx_lane_p[4p+3:4p]`` (out), ``rx_clock_p[p]``, ``rx_lane_p[4p+3:4p]`` (in), true pins of pairs
     - 20 each, 80
     - LVDS, 2.5 V
     - 7, 6, 2, 3
   * - SDRAM
     - ``sdram_clock``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_bank[1:0]``, ``sdram_address[12:0]``, ``sdram_dqm``, ``sdram_dq[31:0]``
     - 54
     - LVCMOS33
     - 0, 1, 8
   * - USB FIFO bridge
     - ``bridge_clock`` (in), ``bridge_data[7:0]`` (in/out), ``bridge_rxf_n``, ``bridge_txe_n`` (in),
       ``bridge_rd_n``, ``bridge_wr_n``, ``bridge_oe_n`` (out)
     - 14
     - LVCMOS33
     - 0, 1, 8
   * - SPI flash
     - ``flash_cs_n``, ``flash_mosi`` (out), ``flash_miso`` (in), clock on the configuration clock pin
       through USRMCLK
     - 3
     - LVCMOS33
     - 8
   * - Oscillator
     - ``osc_clock`` (in)
     - 1
     - LVCMOS25
     - 7
   * - Indicators and trigger
     - ``led[3:0]``, ``trigger_out`` (out), ``trigger_in`` (in)
     - 6
     - LVCMOS25
     - 7

The ports use 80 pins, the SDRAM 54, the bridge 14, the flash 3, the oscillator 1 and the indicators
and trigger 6, 158 of the device's 205. The transmit pairs sit on A/B pairs, which carry the true LVDS
drivers, and the receive pairs on C/D pairs with the receive clock on the bank's PCLK pair. The receive
pairs are terminated with 100 ohm on the board (assumed).

``led[p]`` is lit while port p's link is up. ``trigger_out`` goes high when the log trigger fires and
stays high until the log is cleared. A rising edge on ``trigger_in`` acts as a host trigger when the
trigger is armed. It passes through ``bit_sync`` and must stay high for at least two core cycles
(27 ns).


LVDS ports
==========

Each direction carries four lanes at 400 Mb/s (unit interval 2.5 ns) and a forwarded DDR clock of
200 MHz. Lane k carries bits ``4k+3:4k`` of each 16-bit link word, most significant bit first. Frames,
training patterns and the link-up sequence are given in the specification, section "Link".

.. list-table:: Transmit pins (card to SoC)
   :header-rows: 1
   :widths: 50 50

   * - Parameter
     - Value
   * - clock
     - 200 MHz from PLL_L or PLL_R, DDR, locked to ``osc``
   * - data to clock phase
     - edge-aligned, data changes on both clock edges
   * - skew between any lane and the clock at the card's pins
     - within 0.2 ns (assumed output skew of ODDRX2F in one bank)
   * - while training or disabled
     - pattern A or B on all lanes, clock running

.. list-table:: Receive pins (SoC to card)
   :header-rows: 1
   :widths: 50 50

   * - Parameter
     - Value
   * - clock
     - 200 MHz DDR, within 1% (assumed bound of the SoC's drift)
   * - data to clock phase
     - any, as each lane has its own DELAYF of 128 taps of about 25 ps (3.2 ns, more than one unit
       interval)
   * - skew between lanes
     - up to 7 unit intervals (17.5 ns) either way
   * - eye
     - at least 8 taps (about 0.2 ns) of error-free sampling per lane
   * - clock stop
     - detected within 213 ns, and the port retrains when the clock returns

Training runs at link-up and after any retrain trigger of the specification. From the return of a
stopped receive clock the link is up again within 27.9 us, and from an alignment loss within 37.2 us,
both against the required 50 us. The other ports are not affected.


SDRAM
=====

The SDRAM is a 512 Mb x32 part run at 133.33 MHz with CAS latency 3 and burst length 1. The controller
issues one command per cycle, keeps one row open per bank, refreshes every 1,000 cycles (7.5 us,
within the 7.8 us that 8,192 rows in 64 ms need) and masks all four byte lanes together with
``sdram_dqm``. After power-on and after each memory reset it waits 200 us with ``sdram_dqm`` high,
precharges all banks, gives eight auto-refresh commands and loads the mode register (CAS latency 3,
burst length 1). It then writes a known pattern to one word, reads it back to measure its read latency,
and restores the word. After a memory reset the first command is a precharge of all banks, at least
tWR after the last write, and a refresh follows every 1,000 cycles through the wait.

.. list-table:: SDRAM figures (assumed, typical of 512 Mb x32 PC133 parts)
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Value
     - Used as
   * - clock period tCK
     - 7.5 ns
     -
   * - access time from clock tAC, CL3
     - 5.4 ns max
     - read window
   * - output hold tOH
     - 2.7 ns min
     - read window
   * - input setup tIS, hold tIH
     - 1.5 ns, 0.8 ns
     - command and write budget
   * - tRCD, tRP
     - 20 ns each
     - 3 cycles
   * - tRAS, tRC
     - 45 ns, 67.5 ns
     - 6 and 9 cycles
   * - tWR, tRFC, tMRD
     - 15 ns, 67.5 ns, 2 tCK
     - 3, 10 and 2 cycles
   * - refresh
     - 8,192 rows in 64 ms
     - one every 1,000 cycles

Command, address and write data leave the card from I/O registers on the rising edge of ``mem``.
``sdram_clock`` is ``mem`` inverted and forwarded through an identical I/O register, and it rises half a
period after the data changes at the pins. With an assumed skew of 0.5 ns between these outputs, the
SDRAM sees a setup of 3.75 - 0.5 = 3.25 ns against 1.5 ns and a hold of 3.25 ns against 0.8 ns.

Read data for a command sampled at SDRAM clock edge E0 is valid at the SDRAM pins from
E0 + 2 tCK + tAC to E0 + 3 tCK + tOH, a window of 4.8 ns. The window at the card's capture registers,
with assumed figures, is computed below relative to the ``mem`` edge that launched the command.

.. list-table:: Read capture budget (assumed figures)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Early (ns)
     - Late (ns)
   * - output delay of ``sdram_clock`` (half period plus 3.0 to 4.5 ns)
     - 6.75
     - 8.25
   * - clock trace to the SDRAM
     - 0.5
     - 0.5
   * - SDRAM edge E0
     - 7.25
     - 8.75
   * - data valid at the SDRAM from E0 + 20.4, until E0 + 25.2
     -
     -
   * - data trace back and input delay (1.0 to 1.5 ns)
     - 1.5
     - 2.0
   * - window at the capture registers
     - 31.15 (latest start)
     - 33.95 (earliest end)

The window is 2.8 ns wide with its centre at 32.55 ns, which is four ``mem`` periods plus 2.55 ns.
``mem_capture`` (CLKOS3 of PLL_L) is therefore set 120 degrees (2.5 ns) after ``mem``, leaving about
1.0 ns on each side after an assumed register setup and hold of 0.3 ns. Read data for a command
issued at ``mem`` edge n is captured at the ``mem_capture`` edge that follows ``mem`` edge n + 4, and
the controller confirms this latency with its pattern at initialisation. The routed delays replace the
assumed ones in the platform flow's own budget.

A write that follows a read waits until the read data has left the bus, to avoid the card and the SDRAM
driving ``sdram_dq`` together.


USB FIFO bridge
===============

The bridge is an FT232H-class device in its FT245-style synchronous FIFO mode. It drives
``bridge_clock`` at 60 MHz (16.67 ns). The card reads a byte in each cycle in which ``bridge_rxf_n`` is low
and it holds ``bridge_oe_n`` and ``bridge_rd_n`` low, and writes a byte in each cycle in which
``bridge_txe_n`` is low and it holds ``bridge_wr_n`` low with the data driven. ``bridge_oe_n`` goes low one
cycle before ``bridge_rd_n``, and the card drives ``bridge_data`` only while ``bridge_oe_n`` is high.

.. list-table:: Bridge figures (assumed, from the FT232H datasheet, FT245 synchronous FIFO timing)
   :header-rows: 1
   :widths: 60 40

   * - Parameter
     - Value
   * - clock to ``bridge_rxf_n``, ``bridge_txe_n`` and read data
     - 1.0 to 7.15 ns
   * - setup of ``bridge_rd_n``, ``bridge_wr_n`` and write data before the clock
     - 8.0 ns
   * - hold of the same after the clock
     - 0 ns
   * - board trace, each way, matched to within 0.2 ns
     - 0.5 ns

Relative to ``bridge_clock`` at the card's pin, the inputs change between 0.8 and 7.35 ns after a rising
edge. The card's input registers therefore have 9.3 ns of setup before the next edge and must need no
more than 0.8 ns of hold. The card's outputs must be valid at its pins no later than
16.67 - 0.5 - 8.0 - 0.5 = 7.67 ns after the rising edge at its pin, and an assumed clock-to-output of
2.5 to 5.5 ns (I/O register, clock tree included) leaves 2.2 ns. The input hold is the tight side, and
the platform flow checks it with the routed delays.

When ``bridge_clock`` stops, the card holds its bridge logic in reset until the clock is seen running
again, and loses any packet in progress.


Host packets
============

Multi-byte fields are little-endian. Packets are executed strictly in order, and each is finished, with
its response written, before the next one starts.

.. list-table:: Host packets
   :header-rows: 1
   :widths: 16 34 50

   * - Command
     - Request bytes
     - Response
   * - REG_READ
     - ``0x10``, address (4)
     - ``0x90``, data (4)
   * - REG_WRITE
     - ``0x11``, address (4), data (4)
     - ``0x91`` after the register bus has acknowledged the write
   * - MEM_READ
     - ``0x20``, word address (4), count (2)
     - ``0xA0``, then count words of 4 bytes
   * - MEM_WRITE
     - ``0x21``, word address (4), count (2), count words of 4 bytes
     - ``0xA1`` after all words are written to SDRAM
   * - anything else
     - one byte
     - ``0xEE``, code (1)

.. list-table:: Error codes
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Cause and outcome
   * - ``0x01``
     - Unknown command byte. The byte is skipped and the next byte is taken as a command.
   * - ``0x02``
     - Count of 0 or above 1,024. A MEM_WRITE still consumes its count x 4 data bytes.
   * - ``0x03``
     - The register bus did not answer within 4,096 bridge cycles (68 us), for example during a long
       core reset.
   * - ``0x04``
     - The SDRAM was not ready, or a memory reset came during the packet. A MEM_WRITE consumes its
       remaining data and answers ``0xEE 0x04`` instead of ``0xA1``. A MEM_READ still sends ``0xA0``
       and count words, the words after the reset as 0, followed by ``0xEE 0x04``.
   * - ``0x05``
     - Register address above ``0xFFFF``.

Memory addresses are SDRAM word addresses. Bits 31:24 of the address field are ignored, and an access
that runs past the last word continues at word 0. Register addresses are byte addresses on the 16-bit
register bus, and bits 1:0 are ignored.

A register packet that arrives while the core is in reset is held by the bridge and performed once the
reset has ended, and the host sees the usual response. An access that a core reset cuts off before its
response has crossed back is performed again after the reset, so a write of bit 1 of REG_CONTROL cut off
in this way can reset the memory twice. After a REG_WRITE that sets bit 0 of REG_CONTROL, the register
bus takes no further access until the reset, so a packet sent right after the ``0x91`` sees the reset
values. An access that reaches the register bus in the first core cycle after a reset is performed
normally. If the core is still in reset 4,096 bridge cycles after the last byte of a register packet,
the bridge drops the access and answers ``0xEE 0x03``.


SPI flash
=========

The flash is a 128 Mb SPI NOR part (assumed), driven in SPI mode 0 at 37.5 MHz (the core clock divided
by 2) through USRMCLK after configuration. ``flash_mosi`` changes at the core edge that drives the
clock low, and ``flash_miso`` is sampled at the same edge, one flash clock period after the falling
edge on which the flash changed it. Each byte takes 18 core cycles (240 ns), 16 of them shifting.

.. list-table:: Flash budget (assumed figures)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - difference between the clock path through USRMCLK and the ``flash_mosi`` path
     - within 5 ns
   * - setup and hold of ``flash_mosi`` at the flash
     - at least 13.3 - 5 = 8.3 ns each, against 2 ns and 5 ns needed
   * - flash output valid after its clock falls
     - 8 ns
   * - ``flash_miso`` arrival after the sampling edge of the previous bit
     - at most 5 + 8 + 3 = 16 ns, against 26.7 ns

The host drives the flash through the REG_FLASH registers (specification, sections "Register map" and
"Flash and configuration"). The engine accepts only the opcodes and addresses listed there. Neither the
golden image nor the jump table can be changed from a running image.

An update writes two files of ``make flash-image``: ``update.bin`` at ``0x50_0000``, and after it has
been read back and checked, ``pointer.bin`` at address 0 with the pointer unlock bit of REG_BOOT set.
Pages of ``update.bin`` that are all ``0xFF`` need not be programmed. Bit 0 of REG_BOOT reads 1 only in
the golden image, so a host that finds it set knows that the card has fallen back to the golden image
and that the update slot or the pointer must be written again.


Log ring
========

The log ring holds 2^21 records of four words at SDRAM word ``0x80_0000``, and record n since the last
log clear is in slot n mod 2^21. The host reads it with MEM_READ packets and keeps its own count of the
records it has read. The registers below are the host's side of the ring, and their bits are given in
the specification's register map.

.. list-table:: Log ring registers
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Use by the host
   * - REG_LOG_POINTER, REG_LOG_WRAPS
     - The merge has written REG_LOG_WRAPS x 2^21 + REG_LOG_POINTER records. Read them before a
       MEM_READ to bound the records that are complete.
   * - REG_LOG_READ
     - Write the count of records read, modulo 2^22, after each MEM_READ. Read it back after each
       MEM_READ, and drop the records below it, which were overwritten while the packet ran.
   * - REG_LOG_OVERRUN
     - Records lost because the ring was full of unread records.
   * - REG_LOG_CONTROL bit 4
     - 0 to overwrite the oldest unread records (with the trigger), 1 to keep them and discard new
       records, trace first.

At minimum-size traffic the log writes 22.2 MB/s, so a host that reads at that rate loses nothing.


Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a tag is reused while an old completion for it is still due
     - The free list is FIFO and error retirements pass through quarantine. Reuse needs at least 96
       other allocations. The old copy carries the old generation or epoch and gives DUPLICATE, LATE
       or STALE_EPOCH without touching the live entry. Copies older than 16 reuses (69 us at full
       rate with 160 live) can alias, and the SoC model keeps its delays below that.
   * - two frames carry the same completion piece
     - Pieces are judged in arrival order. The first is judged normally and the second gives
       DUPLICATE. If the first frame failed its CRC, it does not arrive and the second is judged
       normally.
   * - two frames carry different pieces of one read
     - Pieces must arrive in offset order. A piece ahead of its turn gives GAP_OVERRUN and retires the
       request, and the pieces after it up to the one that ends the request give no record. A piece
       already received gives DUPLICATE.
   * - a retrain flush and a deadline that passes during its walk
     - The deadline is compared with the cycle of link_down. A request whose deadline had not passed
       then gives RETRAIN, wherever the walk is.
   * - a completion and the sweep reach one entry in the same cycle
     - Completions go first. Both orders give the same records, TIMEOUT and LATE for a late piece and
       nothing extra for an on-time one.
   * - a read and a write of the same words
     - Never in flight together. The later one in script order waits in the engine until the earlier
       has retired. A read returns the data written before it.
   * - a read and a write of different words of one 64-byte block
     - May be in flight together, and their order is free.
   * - two writes of the same word
     - Never in flight together. The second waits until the first has retired cleanly.
   * - a write retired with an error and a later request to its words
     - The words stay held until the repair succeeds. Script requests to them wait, the repair goes
       ahead of them.
   * - a read and a write of one ID
     - May pass each other. The SoC must keep issue order only within one ID and direction.
   * - two ports on one SoC address
     - Not ordered by the card. The hazard filter is per port, and scripts of different ports must use
       separate address ranges, or reads of the shared words may give MISCOMPARE.
   * - a write to TIMEOUT, QUARANTINE, OUTSTANDING_LIMIT or SCRIPT_BASE while the port runs
     - Ignored. These registers change only while the port is stopped with nothing outstanding.
   * - a write to SAMPLE_SHIFT, TRIGGER_MASK or trace enable while the port runs
     - Applies from the next record. A record made in the cycle of the write uses the old value.
   * - start while the port runs
     - Ignored. ``running`` stays high after END or stop until every repair of the run has retired,
       and ``done`` rises with its fall, so a start made when ``done`` is seen is always taken.
   * - a write retired with an error near the end of a script, and a new start
     - The run holds ``running`` high and ``done`` low until the repair of that write has retired
       cleanly or failed for the third time. The new run then starts with no repair due, and its
       write and read-back of the same word give no record.
   * - stop, retrain or enable cleared while the port runs
     - Stop ends issuing at the next request boundary and lets outstanding requests and pending
       repairs finish. Retrain
       takes the link down, retires all outstanding requests as RETRAIN and lets the script continue
       after link-up. Clearing enable takes the link down until enable is set again, and the script
       waits.
   * - two retrain causes at once
     - One retrain, counted once in PORT_RETRAINS.
   * - reading counters while a port runs
     - Each register is read as it is at the access. Only REG_TIME_LOW with REG_TIME_HIGH and SUM_LOW
       with SUM_HIGH are read as a pair. A consistent set needs the port stopped.
   * - host and ports on the SDRAM
     - The arbiter serialises commands, and each command is done whole. A host packet that starts on
       a multiple of 8 words keeps each descriptor in one command, and a fetch sees each
       descriptor wholly old or wholly new. Whether a fetch sees a host write that overlaps it in time
       is free. The host must not write a running script.
   * - MEM_WRITE of a script followed by a REG_WRITE that starts it
     - The start takes effect after the script is in SDRAM, because packets run in order and the
       MEM_WRITE answers only when done.
   * - the host reads the log ring while records are written
     - Each record is read wholly old or wholly new when the MEM_READ starts on a multiple of 4
       words. REG_LOG_POINTER read before the MEM_READ bounds the records that are complete. In
       overwrite mode a record below REG_LOG_READ read after the MEM_READ may be a newer one, and the
       host drops it.
   * - the ring is full of unread records
     - With bit 4 of REG_LOG_CONTROL clear the newest record replaces the oldest unread one, and
       REG_LOG_READ moves on. With it set the new record is discarded, and TRACE records are discarded
       once 65,536 free slots or fewer remain. Either way REG_LOG_OVERRUN counts the loss.
   * - a REG_LOG_READ write and a record that overwrites an unread one
     - The merge takes no record in the cycle of the write or the next, so the write applies first. A
       write that would put REG_LOG_READ ahead of the merge or more than 2^21 records behind it is
       ignored.
   * - triggers from two ports in one cycle
     - The lower port number is the trigger and both records are written.
   * - a host trigger and a port trigger in one cycle
     - The port trigger wins.
   * - a trigger while the ring is frozen or not armed
     - Ignored.
   * - a memory reset during a host MEM_READ or MEM_WRITE
     - The packet ends with error ``0x04``. Words written before the reset are in SDRAM, and the host
       sends the packet again.
   * - a core reset requested by a REG_WRITE
     - The write is acknowledged (``0x91``) before the reset starts. Register packets that follow wait
       until the core is out of reset, which takes far less than the 68 us limit.
   * - a flash start while a run is in progress
     - Ignored. The host waits for busy to clear.
   * - a byte written to REG_FLASH_DATA with the transmit buffer full
     - Dropped. A run takes at most 256 bytes, and the host needs no more.
   * - the bridge clock stops during a packet
     - The packet is lost, its response is not sent, and the ports run on.
