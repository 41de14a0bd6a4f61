====================
Clock and reset plan
====================

serenje-seq runs in eleven fabric clock domains and eight edge clocks. Three PLLs make the transmit,
memory and core clocks from the 25 MHz oscillator. Each receive port makes its own pair from its
forwarded clock, and the USB bridge supplies its own clock. Every domain has its own synchronous,
active-high reset from a ``reset_sync`` of that domain, and every signal that passes between two
domains goes through one of the cells in ``rtl/cdc/`` or through the frame store of the link.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 34 42

   * - Clock
     - Frequency
     - Source
     - Buffer and loads
   * - osc
     - 25 MHz
     - oscillator on pin A4 (ULC_GPLL0T_IN, bank 7)
     - dedicated input of PLL_L, reference of PLL_R and PLL_C, primary clock for the power-on counter
   * - tx_eclk_l, tx_eclk_r
     - 200 MHz
     - CLKOP of PLL_L and PLL_R
     - ECLKSYNCB in the bank of each port, ODDRX2F of the transmit pairs
   * - tx_sclk_l, tx_sclk_r
     - 100 MHz
     - CLKOS of PLL_L and PLL_R, 1.406 ns after CLKOP
     - DCCA ``clocks.left_sclk_buffer`` or ``right_sclk_buffer``, ODDRX2F, transmit framing, CRC, the
       staging buffer and the read side of the request FIFO
   * - rx_eclk[p]
     - 200 MHz
     - ``rx_clock_p[p]`` on the PCLKT?_0 pair of the port's bank
     - ECLKSYNCB on ECLK1 for ports 0 and 2 and on ECLK0 for ports 1 and 3, IDDRX2F
   * - rx_sclk[p]
     - 100 MHz
     - CLKDIVF of rx_eclk[p], divide by 2
     - DCCA ``receiver.global_buffer`` of the port, IDDRX2F, alignment, deskew, framing and the write
       side of the frame store
   * - mem
     - 133.33 MHz
     - CLKOS2 of PLL_L
     - primary clock, controller, arbiter, the I/O registers of the SDRAM command, write-data and
       read-data pins
   * - mem_forward
     - 133.33 MHz
     - CLKOS3 of PLL_L, 42 steps after CLKOS2
     - DCCA ``clocks.forward_buffer``, the ODDRX1F of ``sdram_clock`` only
   * - core
     - 75 MHz
     - CLKOP of PLL_C
     - primary clock, engines, scoreboards, logs, statistics, register bus, training control, flash
   * - bridge
     - 60 MHz
     - ``bridge_clock`` on PCLKT1_0 (pin B12, bank 1)
     - primary clock, FIFO pins, packet parser, host DMA

The PLLs are set as follows. Each feeds back internally from CLKOP, so CLKOP is the reference times the
feedback divider and the VCO is CLKOP times its output divider.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - PLL
     - Site
     - Feedback
     - VCO
     - Outputs
   * - PLL_L
     - EHXPLL_UL (X1/Y4)
     - 8
     - 800 MHz
     - CLKOP / 4 = 200 MHz, CLKOS / 8 = 100 MHz 9 steps after CLKOP, CLKOS2 / 6 = 133.33 MHz,
       CLKOS3 / 6 = 133.33 MHz 42 steps after CLKOS2
   * - PLL_R
     - EHXPLL_UR (X125/Y4)
     - 8
     - 800 MHz
     - CLKOP / 4 = 200 MHz, CLKOS / 8 = 100 MHz 9 steps after CLKOP
   * - PLL_C
     - EHXPLL_LL (X2/Y94)
     - 3
     - 600 MHz
     - CLKOP / 8 = 75 MHz

The PLL sites are fixed with ``BEL`` attributes because nextpnr ignores ``LOC`` on PLLs, and PLL_L must
sit at the upper left to take the oscillator on its dedicated input. The loop filter attributes are
given explicitly, because the bitstream otherwise leaves the charge pump and filter at zero.

A phase step is one eighth of a VCO period (156.25 ps), so a mem period is 48 steps and a tx_sclk
period 64. ``serenje_top`` sets two phases of ``clock_reset``, whose defaults are 0:

* ``FORWARD_PHASE_STEPS`` = 42 delays mem_forward from mem by 6.5625 ns, so it leads the next mem edge
  by 0.9375 ns. This balances the command and read margins of the SDRAM budget (interface manual,
  section "SDRAM").
* ``TRANSMIT_PHASE_STEPS`` = 9 delays tx_sclk from tx_eclk on both sides by 1.406 ns. It stands in
  for the ECLKSYNCB and CLKDIVF delay that a divided sclk would have at the ODDRX2F, and centres the
  transfer of the transmit budget (interface manual, section "Transmit budget").

A side's transmit clock pair comes from one PLL, with tx_sclk taken from CLKOS instead of a divider.
The four receive clocks need all four CLKDIVF of the device, and CLKDIV_x0 takes only ECLK0 and
CLKDIV_x1 only ECLK1, so the two receive clocks of a side use different edge clock indices. The design
therefore uses:

* 3 of the 4 PLLs,
* 8 of the 10 ECLKSYNCB (a transmit and a receive edge clock in each of banks 2, 3, 6 and 7),
* all 4 CLKDIVF,
* 11 primary clocks (osc, two tx_sclk, four rx_sclk, mem, mem_forward, core and bridge).

Four of the primary clocks (core, mem, bridge and osc) also feed a block RAM clock or a PLL input, which nextpnr's global router
counts as fabric loads and serves only from global networks 0 to 7. On seed 2 it left core, mem and
bridge without routing and gave no message, and its timing report still passes them (interface
manual, section "Timing budgets"). ``make io-budget`` fails on such a run.

The flash clock leaves through USRMCLK as a data signal of the core domain and is not a clock of the
design. ``sdram_clock`` is mem_forward driven out through ODDRX1F with D0 = 0 and D1 = 1, so the SDRAM
samples on a rising edge 2.8125 ns after each mem edge at the PLL, before the middle of the mem cycle.
The read data is taken by the input registers of the DQ pins on mem, which share their I/O cells with
the write-data registers, so no clock domain of its own is needed for the read path.


Global clock networks
=====================

The device has sixteen global clock networks, each driven by a DCCA. The global router of nextpnr-ecp5
0.11.1 gives a clock that drives fabric one of globals 0 to 7, and any of the sixteen to a clock whose
loads are only flip-flop clocks, LUT RAM write clocks and IOLOGIC clocks. A clock drives fabric when
any other port is among its loads, such as CLKA or CLKB of a DP16KD or CLKI of a PLL. The router takes
the DCCAs in the order of nextpnr's cell list, which holds the DCCAs inserted while promoting nets
first, in the reverse order of promotion, and the DCCAs of the netlist after them. Each takes the
lowest free index of its range. A fabric clock that finds globals 0 to 7 taken is skipped without a
message and left with no routing, and the timing report still passes it because global nets are given
zero delay.

Eleven clocks need a global. The four that drive fabric are left to nextpnr's promotion, and each of the
other seven is buffered by a DCCA in the RTL, so the four are served first.

.. list-table::
   :header-rows: 1
   :widths: 18 40 28 14

   * - Clock
     - Loads other than flip-flops, LUT RAM and IOLOGIC
     - DCCA
     - Globals
   * - core
     - DP16KD of the engines, scoreboards, logs, statistics, flash buffers and memory clients
     - inserted by nextpnr
     - 0 to 7
   * - mem
     - DP16KD of the memory client and host FIFOs
     - inserted by nextpnr
     - 0 to 7
   * - bridge
     - DP16KD of the host read responses
     - inserted by nextpnr
     - 0 to 7
   * - osc
     - CLKI of PLL_R and PLL_C
     - inserted by nextpnr
     - 0 to 7
   * - tx_sclk_l, tx_sclk_r
     - none
     - ``clocks.left_sclk_buffer``, ``clocks.right_sclk_buffer``
     - 0 to 15
   * - rx_sclk[p]
     - none
     - ``core.port[p].link.receiver.global_buffer``
     - 0 to 15
   * - mem_forward
     - none
     - ``clocks.forward_buffer``
     - 0 to 15

The osc clock keeps its global and is not marked ``noglobal``, because globals 0 to 7 have room for all
four fabric clocks.

The receive, transmit and forwarded SDRAM clocks must drive no block RAM and no PLL input. A DP16KD on one of
them turns it into a fabric clock that is walked after the other netlist DCCAs, which may already hold
globals 0 to 7. Their memories are therefore LUT RAM. The frame store (``commit_fifo``, 128 words of
33 bits, written on rx_sclk and read on core) and the transmit staging buffer (64 words of 32 bits on
tx_sclk) carry ``ram_style = "distributed"``. ``async_fifo`` uses block RAM only from 64 entries up,
and the FIFO on these clocks has 32 entries (request FIFO).

``flow/timing_report.py`` checks the global routing of every run. It fails the run when the output net
of any DCCA in ``routed.json`` has no routing or no load, when a promoted net has no DCCA, or when the
log holds fewer "routing clock net" lines than the netlist holds DCCAs. It prints each global clock
net with its index and its count of routed PIPs. The check only asks for routing on each global net.
It does not trace every load back to its global.

The table below gives the global of each clock before and after the change. The earlier figures are
from ``make pnr SEED=2`` at commit 055b5d7, where osc, mem_capture, the four rx_sclk and both tx_sclk
took globals 0 to 7 and core, mem and bridge were left with no routing. nextpnr passed their timing
there, and ``flow/timing_report.py`` now fails that run on the three nets. The later figures are from
``make seeds`` at commit c3c4672, where every clock took the same global on seeds 1 to 4 and every
global net was routed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global clock net
     - 055b5d7, seed 2
     - c3c4672, seeds 1 to 4
   * - osc
     - 0
     - 0
   * - bridge
     - none, unrouted
     - 1
   * - mem
     - none, unrouted
     - 2
   * - core
     - none, unrouted
     - 3
   * - rx_sclk[1], rx_sclk[2], rx_sclk[0], rx_sclk[3]
     - 2, 4, 5, 3
     - 4, 5, 6, 7
   * - tx_sclk_r (``tx_sclk[2]``), tx_sclk_l (``tx_sclk[0]``)
     - 6, 7
     - 8, 9
   * - mem_capture, since replaced by mem_forward
     - 1
     - 10

Moving the two port memories to LUT RAM costs logic. The synthesis figures are from ``make synth``
and the placed figures from seed 2 of the same runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Resource
     - 055b5d7
     - c3c4672
   * - LUT4 after synthesis
     - 35,675
     - 36,816
   * - TRELLIS_DPR16X4 after synthesis
     - 638
     - 1,054
   * - DP16KD
     - 91
     - 83
   * - TRELLIS_COMB, placed
     - 53,031
     - 56,668
   * - TRELLIS_RAMW, placed
     - 638
     - 1,054


Resets
======

Each domain is reset by a ``reset_sync`` of its own clock, which asserts at once and releases after
three edges of that clock. The osc domain has no reset, and its power-on counter and flag start from
their configured values.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Domain
     - Synchronizer
     - Asserted by
   * - osc
     - none, ``clocks.power_on`` counts 256 osc cycles (10.24 us)
     - end of configuration
   * - core
     - ``clocks.core_reset_sync`` gives ``core_power_on_reset``, and ``core_reset`` is held from it
     - power-on, PLL_C lock loss, and for ``core_reset`` also bit 0 of REG_CONTROL for 16 cycles
   * - tx_sclk of port p
     - ``clocks.left_tx_reset_sync`` or ``clocks.right_tx_reset_sync``, then
       ``core.port[p].link.tx_reset_sync``
     - power-on, lock loss of PLL_L (ports 0 and 1) or PLL_R (ports 2 and 3), ``core_power_on_reset``
   * - rx_sclk of port p
     - ``core.port[p].link.rx_reset_sync``, and ``rx_monitor_reset_sync`` for the clock monitor
     - ``core_power_on_reset``, and ``rx_hold`` of the link control while the port retrains
   * - mem
     - ``clocks.mem_reset_sync``
     - power-on, PLL_L lock loss, memory reset bit
   * - bridge
     - ``clocks.bridge_reset_sync``, then ``core.host.interface_reset_sync`` and
       ``core.memory.host_reset_sync``
     - power-on, and each bridge clock monitor while the clock is stopped
   * - epoch counters (core)
     - ``core.port[p].link.epoch_reset_sync``
     - ``core_power_on_reset`` only, so a core reset keeps the epoch

A transmit reset reaches the port's link control through ``tx_reset_seen_sync`` (``bit_sync``). An up
link goes down at once and the control waits in its hold state until the reset has ended, because the
framer restarts its request count and the far end would otherwise take the new counts against the old
ones. The other side's PLL and ports are not involved. Two monitors of the bridge clock in core, one
in the host interface and one in the memory host port, hold the host interface's and the memory host
port's parts of the bridge domain in reset separately while the clock is stopped.

The CLKDIVF of each port is reset by ``divider_hold`` from the core-domain link control at the start of
every retrain, so that rx_sclk restarts in a known phase. The receive logic stays in reset until the
core has seen rx_sclk running again.

Each FIFO that crosses clocks resets both of its sides together. The OR of its two side resets drives a
``reset_sync`` on each side (``write_reset_sync`` and ``read_reset_sync``), which clears the pointers
asynchronously so that neither side releases while its synchronizer still holds a stale pointer. The
memory client links add ``mem_link_reset_sync`` in the client clock and ``client_link_reset_sync`` in
mem, and the host register path adds ``bridge_link_reset_sync`` in core.

What each domain's reset clears, what its neighbours see and how the crossings recover is given in the
serenje-seq specification, section "Resets". In short, a receive reset takes down one port while the
others run on, a core reset retrains every port into a new epoch, a memory reset voids the unfinished
memory commands, and a bridge reset loses at most the host packet in progress.


Crossings
=========

Every crossing is made by one of the cells below. The synchronizing flop of ``bit_sync`` and
``reset_sync`` is a register named ``meta``, so after synthesis its TRELLIS_FF cells match
``(^|\.)meta_TRELLIS_FF_Q(_\d+)?$`` and the crossings can be found in the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 12 26 36 26

   * - Kind
     - Cell and first stage
     - Use
     - Bound on the routed arrival
   * - level
     - ``bit_sync``, ``meta``
     - status bits and enables that change slowly, asynchronous inputs
     - B for a clocked source, none for a pin or PLL lock
   * - pulse
     - ``pulse_sync``, ``toggle_sync.meta``
     - single events at least four destination cycles apart, delivered two to three destination cycles
       after the source edge. A pulse during a source reset is not sent, and one that reaches the
       destination during its reset is lost.
     - B
   * - handshake
     - ``value_sync``, ``request_sync.meta`` and ``acknowledge_sync.meta``
     - counters and settings that move as a whole
     - B
   * - held bus
     - ``value_sync``, ``held`` into ``destination_value``
     - the value, taken only when the request toggle has settled
     - B, arrival and skew
   * - gray
     - ``async_fifo`` and ``commit_fifo``, ``write_pointer_sync.meta`` and ``read_pointer_sync.meta``;
       ``bit_sync``, ``bad_frames_count_sync.meta``
     - FIFO pointers and the receiver's bad-frame count in gray code
     - B, arrival and skew
   * - RAM
     - ``async_fifo`` and ``commit_fifo``, ``storage`` into ``fetched_data``
     - FIFO words, written in one clock and read in the other
     - covered by the pointer bound
   * - reset
     - ``reset_sync``, ``meta``
     - asynchronous assertion, synchronous release
     - none

B is the smaller of the source and destination clock periods, which is 7.5 ns for every crossing that
touches mem, 10 ns between core and a transmit or receive domain, and 13.3 ns between
bridge and core. The arrival is the latest time, after the launching clock edge, at which a change
reaches the first stage, including clock to output, routing and any logic, as nextpnr reports it with
``--detailed-timing-report``. The skew is the spread of the arrivals over the bits of one instance.

The bound is chosen for the multi-bit crossings and applied to the single bits as well.

* A gray pointer changes in one bit at most once per source cycle. If every bit arrives within one
  source period, two successive changes reach the destination in the order they were made, so a
  sample is either the old code or the new one and never mixes two changes.
* A held bus is loaded on the source edge that toggles the request, and the destination takes it two
  destination edges after the request has reached ``meta``. An arrival below one destination period
  leaves the bus settled with a full cycle of margin.
* Below one destination period, routing adds at most one destination cycle to the latency of any
  crossing, which the FIFO margins and the clock-loss monitor assume.

The RAM crossing is not timed by nextpnr. Block RAM writes and reads inside one DP16KD, and nextpnr
does not time the write clock through a distributed RAM to its read output. A word is written before
the pointer that exposes it is launched, and it is read no earlier than two read-clock edges after that
pointer reaches the read side, so the gray bound also covers the word. ``commit_fifo`` holds each
received frame until its CRC is checked. It publishes its write pointer one entry per write cycle
behind the commit point, which keeps it a gray sequence.

A ``reset_sync`` has no routed bound. Its assertion is asynchronous by design, and at the release both
later stages still hold 1, so the release order of the three flops cannot shorten the reset.

``flow/crossings.py`` lists the crossings of a routed run and fails on any of the following:

* a flop whose data, enable or reset cone contains a flop of another clock and that is none of the
  first stages above,
* a first stage fed through logic, which could capture a glitch,
* a first stage whose output feeds anything but the second stage of its own clock,
* a first stage whose source file attribute is missing or names a file other than the cells of
  ``rtl/cdc`` above for its kind (the table prints the cell of each crossing). Mapped RAM keeps
  only the library's attribute, so a RAM crossing takes the file of its FIFO's own flops,
* an asynchronous reset from another clock on a flop that is not part of a ``reset_sync`` chain,
* a PLL lock sampled without a synchronizer,
* a block RAM written and read in two clocks that is not the ``storage`` of a FIFO,
* an arrival or skew at or above B,
* a netlist or report that it cannot read, a cell type it does not model, a clock without a period or
  a bounded first stage without a reported arrival.

Inputs from pins that are sampled by an ordinary flop are not crossings. They are timed against their
interface budgets in the interface manual.

The script is run on the committed seed of the field upgrade by ``make crossings`` and on that of the
golden build by ``make golden-crossings``, or directly on a run folder that holds ``routed.json`` and
``report.json``. It prints one row per synchronizer instance and writes the same table, followed by
every first stage with its source cell and arrival, to ``crossings.txt`` in that folder.

Its own check is a two-clock design of the same cells (a PLL clock at 100 MHz and a pin clock at
60 MHz) with one flop that samples the other clock directly. The script passes on the design without
that flop and fails on the one with it, naming the flop.


Crossing table
==============

The table below is the summary that ``make crossings`` (``flow/crossings.py``) printed for the
routing of the committed seed 2 in the release run of 396a3f6 (field upgrade), made with the static
placer, router2 and the quadrant floorplan, which meets every timed clock. It is kept in
``runs/crossings_seed2.txt`` without the list of first stages that the script also writes. Both images
have the same clocks and crossings, because the histogram's settings and clears reach the statistics
units in the core domain through the same relay as the other port settings, and the release 1.0
configuration differs only inside the core domain. ``make golden-crossings`` listed the same 207
instances with the same clocks on seed 2 of the golden build in the same run.

``flow/crossings.py`` found 207 crossings in each image: 23 RAM crossings (the storage of every FIFO),
52 gray crossings (FIFO pointers and the receivers' bad-frame counts), 42 handshakes, 21 held buses, 13
levels, 2 pulses and 54 reset synchronizers. Every first stage is in a cell of rtl/cdc made for its
kind, none is unsynchronized, and no routed arrival or skew reaches its bound. The arrival closest to
its bound is 2.45 of 7.5 ns (``core.memory.byte_count[5].bytes_sync``, skew 1.53 ns) in the field
upgrade and 2.97 of 10 ns (``core.port[1].link.tx_reset_seen_sync``) in the golden build. The port
clocks are named by their DCCA inputs (``divided_clock`` of each receiver, ``left_sclk_source`` and
``right_sclk_source``).

.. literalinclude:: ../runs/crossings_seed2.txt
   :language: none
