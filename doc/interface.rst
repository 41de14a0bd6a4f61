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

``led[p]`` is high (lit) while port p's link is up. ``trigger_out`` goes high when the log trigger fires and
stays high until the log is cleared. A rising edge on ``trigger_in`` acts as a host trigger when the
trigger is armed. It passes through ``bit_sync`` and must stay high for at least two core cycles
(27 ns).


Timing budgets
==============

Every external interface has a timing budget in its section below. ``make io-budget`` works them out
on the routing of the field upgrade's committed seed (``flow/io_budget.py`` on ``build/pnr/seed$(SEED)``),
and ``make golden-io-budget`` on that of the golden build (``build/golden/pnr/seed$(GOLDEN_SEED)``). The
script prints every figure with its margin and fails when a margin is negative, when a cell, register,
figure or report section cannot be read, or when a clock that a budget passes through has no routing.

nextpnr gives the routed delay of every fabric path that starts or ends at a flop or a pad, in its
detailed timing report and with its own model of the speed grade 8 flops and LUTs. It gives much less
for the I/O cells and the clock networks:

* Its timing gives every global and edge clock net zero delay. ``flow/io_delays.py`` runs inside
  nextpnr on the routed netlist and sums the pip delays of each clock route instead. The database gives
  every clock pip the same 50 ps, and the global router binds the start of each branch without a pip,
  so these sums stand for the routing only and leave out the spine of a global clock.
* The PLL outputs, DCCA, ECLKSYNCB, CLKDIVF, USRMCLK and the pad buffers have no delay.
* ODDRX2F, IDDRX2F and DELAYF have no timing arcs. The I/O registers have a fixed setup of 0.1 ns, and
  the input registers a fixed clock to output of 0.5 ns.

The figures that nextpnr does not give are listed below, with the range used for each. Where a budget
compares two paths that pass through the same kind of cell, the shared part is left out and only the
stated mismatch is kept.

.. list-table:: Figures not given by nextpnr (ns)
   :header-rows: 1
   :widths: 44 9 9 38

   * - Item
     - Min
     - Max
     - Source
   * - ECLKSYNCB
     - 0.30
     - 0.70
     - assumed
   * - bank edge clock buffer
     - 0.05
     - 0.25
     - assumed
   * - CLKDIVF
     - 0.30
     - 0.60
     - assumed
   * - DCCA and primary clock tree
     - 0.90
     - 1.60
     - assumed
   * - skew between two sinks of one primary clock
     - -0.15
     - 0.15
     - assumed
   * - phase error between two outputs of one PLL
     - -0.10
     - 0.10
     - assumed
   * - setup plus hold of the tx_sclk to tx_eclk transfer in ODDRX2F
     - 0.30
     - 0.30
     - assumed
   * - ODDRX2F data to clock skew (tDIA, tDIB, GDDRX2 aligned at 400 MHz)
     - 0.16
     - 0.16
     - data sheet, quoted in "ECP5 and ECP5-5G High-Speed I/O Interface", section "DDR Clock to Out
       Constraints for Transmit Interfaces"
   * - IDDRX2F setup plus hold (tSU, tHO, GDDRX2 centred at 400 MHz)
     - 0.64
     - 0.64
     - data sheet, quoted in the same technical note, section "Receive Centered Interface"
   * - DELAYF tap
     - 0.025
     - 0.025
     - assumed
   * - drift of a trained DELAYF setting with voltage and temperature
     - 0.10
     - 0.10
     - assumed
   * - LVCMOS33 input buffer
     - 0.60
     - 1.20
     - assumed
   * - I/O register clock to pad, LVCMOS33, fast slew
     - 1.80
     - 3.20
     - assumed
   * - LVCMOS33 output buffer driven from the fabric
     - 1.40
     - 2.80
     - assumed
   * - mismatch between two I/O output registers
     - -0.10
     - 0.10
     - assumed
   * - USRMCLK to the configuration clock ball
     - 1.00
     - 5.00
     - assumed
   * - fabric flop hold
     - 0.25
     - 0.25
     - assumed
   * - I/O input register setup, as nextpnr models it
     - 0.10
     - 0.10
     - assumed
   * - I/O input register hold
     - 0.30
     - 0.30
     - assumed
   * - SoC data valid window per lane at the card's pins
     - 1.50
     - 1.50
     - assumed
   * - board trace, each way
     - 0.50
     - 0.50
     - assumed
   * - trace mismatch within one interface
     - -0.20
     - 0.20
     - assumed

The figures of the SDRAM, the bridge and the flash are in their sections. All of them are assumed.

.. list-table:: Budget results on seed 2 of both images in the release run of 396a3f6 (``make io-budget`` and ``make golden-io-budget``)
   :header-rows: 1
   :widths: 50 12 12 26

   * - Budget
     - Upgrade (ns)
     - Golden (ns)
     - Limited by
   * - LVDS receive, delay line reach beyond one unit interval and the smallest eye
     - 0.50
     - 0.50
     - DELAYF reach (assumed tap)
   * - LVDS receive, sampling point to the nearer eye edge after training
     - 0.28
     - 0.28
     - SoC eye (assumed)
   * - LVDS receive, lane skew of 5 UI at the pins, every port
     - 1.80
     - 1.80
     - DELAYF reach
   * - LVDS transmit, tx_sclk to tx_eclk transfer, every port
     - 1.46
     - 1.46
     - ECLKSYNCB and CLKDIVF delays (assumed)
   * - LVDS transmit, lane to clock skew at the pins, every port
     - 0.04
     - 0.04
     - ODDRX2F skew (data sheet)
   * - SDRAM, command and write setup, every output and output enable
     - 0.66
     - 0.66
     - phase of mem_forward, shared with the read
   * - SDRAM, command and write hold
     - 3.19
     - 3.19
     -
   * - SDRAM, read capture setup
     - 0.64
     - 0.64
     - SDRAM tAC and the assumed I/O delays
   * - SDRAM, read capture hold
     - 0.66
     - 0.66
     - SDRAM tOH and the assumed I/O delays
   * - bridge, input setup on the falling edge
     - 0.70
     - 0.70
     - bridge clock to output (assumed)
   * - bridge, input hold
     - 5.45
     - 5.45
     -
   * - bridge, outputs valid at the pins
     - 1.22
     - 1.22
     - primary clock insertion (assumed)
   * - bridge, output hold
     - 4.55
     - 4.55
     -
   * - bridge, ``data_falling`` to ``data_sampled`` within the low time, worst of eight
     - 5.37
     - 5.43
     - low time at 55 % duty (assumed)
   * - bridge, ``rxf_falling`` to ``rxf_sampled`` within the low time
     - 5.73
     - 5.89
     - low time at 55 % duty (assumed)
   * - bridge, ``txe_falling`` turn to the output registers within the low time
     - 3.04
     - 2.71
     - low time at 55 % duty (assumed)
   * - flash, ``flash_mosi`` setup
     - 9.70
     - 8.93
     -
   * - flash, ``flash_mosi`` hold
     - 3.71
     - 4.48
     - USRMCLK (assumed)
   * - flash, ``flash_miso`` setup
     - 2.14
     - 2.31
     - USRMCLK (assumed)
   * - flash, ``flash_miso`` hold
     - 11.01
     - 10.84
     -

The script prints 36 margins for each image, one for each of the ten falling-edge bridge registers.
The I/O registers and clock routes of the LVDS ports, the SDRAM and the bridge are placed alike in
both images, so only the falling-edge paths and the flash, whose registers are in the fabric, differ.

Every global clock net was routed on both runs. nextpnr gives a global net zero delay whether or not
it has routing, and its global router can leave a clock unrouted without a message (clock and reset
plan, section "Global clock networks"), so ``make io-budget`` fails on a run in which a clock that a
budget passes through has no routing.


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
     - within 0.2 ns (see `Transmit budget`_)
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
     - up to 5 unit intervals (12.5 ns) either way (see `Receive budget`_)
   * - eye
     - at least 1.5 ns of valid data per lane (assumed, see `Receive budget`_), of which training
       needs 8 taps (about 0.2 ns) of error-free sampling
   * - clock stop
     - detected within 213 ns, and the port retrains when the clock returns

Training runs at link-up and after any retrain trigger of the specification. From the return of a
stopped receive clock the link is up again within 27.9 us, and from an alignment loss within 37.2 us,
both against the required 50 us. The other ports are not affected.

Receive budget
--------------

The forwarded clock enters ECLKSYNCB and reaches every IDDRX2F of its bank on the edge clock, and each
lane reaches its IDDRX2F through its own DELAYF. Training places each lane's sampling point in the
middle of its widest run of good taps (specification, section "Training and retraining"), so any fixed
phase between a lane and the clock is absorbed, whether it comes from the SoC, the board or the routing
inside the card. The budget therefore checks three things:

* The delay line must reach beyond one unit interval by at least the smallest eye that training
  accepts, so that a whole run of good taps can always be seen.
* A run cut off by the end of the delay line is centred on its visible part. When the reach R exceeds
  the unit interval by less than the eye E, the narrowest widest run is (R - UI + E) / 2, and the
  sampling point is half of that from the nearer edge of the eye.
* Lane-to-lane skew is removed in whole bits over 7 UI either way, but the DELAYF settings of two lanes
  can differ by up to the full reach, and the routed spread between lanes adds to that.

.. list-table:: Receive budget per lane (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Value
     - Margin
   * - DELAYF reach, 128 taps of 0.025 (assumed)
     - 3.20
     -
   * - reach less one unit interval and the smallest eye of 8 taps
     - 3.20 - 2.50 - 0.20
     - 0.50
   * - eye at the IDDRX2F, SoC window less the IDDRX2F aperture
     - 1.50 - 0.64 = 0.86
     -
   * - narrowest widest run, min(0.86, (0.70 + 0.86) / 2)
     - 0.78
     -
   * - sampling point to the nearer edge, less half a tap and 0.10 of drift
     - 0.39 - 0.0125 - 0.10
     - 0.28
   * - routed clock from the pad to the IDDRX2F, every port
     - 0.45
     -
   * - routed spread of the lane data paths, every port
     - 0.00
     -
   * - lane skew resolved, 7 UI less the reach and the spread
     - 17.50 - 3.20 - 0.00 = 14.30
     -
   * - lane skew allowed at the pins, 5 UI
     - 12.50
     - 1.80

The allowed lane skew at the pins is therefore 5 UI (12.5 ns), not the 7 UI that the deskew step
resolves. Drift after training is not tracked. A lane that drifts out of its eye gives bad frames, and
four bad frames within 256 link words retrain the port.

Transmit budget
---------------

Each ODDRX2F takes a 4-bit word on tx_sclk and shifts it out on tx_eclk. The device expects its sclk
from a CLKDIVF of the same edge clock, but all four CLKDIVF are taken by the receive ports, so tx_sclk is
CLKOS of the side's PLL on a primary clock, while tx_eclk is CLKOP through the ECLKSYNCB of the bank.
This transfer is the design's named risk. Its budget compares the lag of tx_sclk behind tx_eclk at the
ODDRX2F with the lag that a CLKDIVF of the same edge clock would give. Both reach the ODDRX2F through a
DCCA and the primary tree, so the tree is common to both and cancels::

    lag(CLKOS) - lag(CLKDIVF) = phase + r(CLKOS to DCCA) - r(CLKOP to ECLKSYNCB) - ECLKSYNCB - r(ECLKSYNCB
    to bank buffer) - bank buffer - r(bank buffer to CLKDIVF) - CLKDIVF - r(CLKDIVF to DCCA) ± skew

where r is a routed delay. The routes to and from the CLKDIVF are taken from the receive port in the
same bank, whose CLKDIVF is the one a transmit sclk would otherwise use. The skew term is the primary
skew between two sinks and the phase error between two PLL outputs. The gearbox takes a word on any
tx_eclk edge, so the result counts modulo one tx_eclk period (5 ns). The transfer is assumed to
tolerate an offset of half a tx_eclk period less 0.3 ns of setup and hold, which is 2.2 ns either way.
That tolerance is the weakest figure of the budget, because the gearbox's internal timing is not
published.

.. list-table:: tx_sclk to tx_eclk transfer, every port (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Min
     - Max
   * - routed CLKOS to DCCA
     - 0.15
     - 0.15
   * - routed CLKOP to ECLKSYNCB and ECLKSYNCB to the bank buffer
     - 0.25
     - 0.25
   * - routed bank buffer to CLKDIVF and CLKDIVF to DCCA (receive port of the bank)
     - 0.25
     - 0.25
   * - ECLKSYNCB, bank buffer and CLKDIVF (assumed)
     - 0.65
     - 1.55
   * - primary skew and PLL output phase error (assumed)
     - -0.25
     - 0.25
   * - lag against a CLKDIVF sclk with CLKOS at 0
     - -2.15
     - -0.75
   * - with CLKOS at 9 steps of 0.15625 (1.406)
     - -0.744
     - 0.656
   * - margin against 2.2
     - 1.456
     -

CLKOS of PLL_L and PLL_R is therefore set 9 steps (1.406 ns) after CLKOP, which centres the lag. With
CLKOS at 0, as before, the margin was 0.05 ns.

The four lanes and the forwarded clock of a port leave from ODDRX2F cells in one bank on one edge clock.
The data sheet gives 0.16 ns between data and clock for this arrangement, and the routed edge clock and
output paths of the five pins differ by 0.00 ns on seed 2, so the skew at the card's pins is 0.16 ns
against the 0.2 ns stated above, a margin of 0.04 ns. The zero-tap DELAYF on the transmit pins of ports
1 and 3 is in every pin of the port alike.


SDRAM
=====

The SDRAM is a 512 Mb x32 part run at 133.33 MHz with CAS latency 3 and burst length 1. The controller
issues one command per cycle, keeps one row open per bank, refreshes every 1,000 cycles (7.5 us,
within the 7.8 us that 8,192 rows in 64 ms need) and masks all four byte lanes together with
``sdram_dqm``. After power-on and after each memory reset it waits 200 us with ``sdram_dqm`` high,
precharges all banks, gives eight auto-refresh commands and loads the mode register (CAS latency 3,
burst length 1). It then writes a known pattern to one word, reads it back to measure its read latency,
and restores the word. A memory reset that cuts a calibration after its pattern write and before the
restore leaves the saved word to the next calibration, which restores it. After a memory reset the
first command is a precharge of all banks, at least tWR after the last write, and a refresh follows
every 1,000 cycles through the wait. A memory reset before the mode register has first been loaded
acts as power-on, with no command during its wait.

If the pattern is not read back, the calibration has failed. The controller still restores the word
and precharges all banks, and then gives only an auto refresh every 1,000 cycles, with no activate,
read or write, until the next memory reset. REG_MEM_STATUS reads ``0x0000_0002`` in that state. A
MEM_READ is answered with ``0xEE 0x04`` alone, and a MEM_WRITE consumes its data and answers
``0xEE 0x04``.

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

Command, address, write data and the output enable of each DQ pin leave the card from I/O registers
on the rising edge of ``mem``. ``sdram_clock`` leaves from an ODDRX1F on ``mem_forward``, which PLL_L
sets 42 of 48 phase steps after ``mem`` (clock and reset plan, section "Clocks"), so it rises at its
pin 3.75 + 6.5625 - 7.5 = 2.81 ns after a ``mem`` edge plus its clock-to-pin delay, 0.94 ns ahead of
the middle of the cycle. The command paths and the clock path share the I/O register's clock to pad
and differ by their routed clock and pad connections, 0.1 ns of register mismatch, 0.15 ns of primary
clock skew, 0.1 ns of phase error between the two PLL outputs and 0.2 ns of trace mismatch. The
output enables are copies of one flag, one in each DQ pin's cell, so the first word of a write is
driven as early as its data.

Read data for a command sampled at SDRAM clock edge E0 is valid at the SDRAM pins from
E0 + 2 tCK + tAC to E0 + 3 tCK + tOH, a window of 4.8 ns. It is taken by the input register of each
DQ pin's cell on ``mem``, the clock of the write register in the same cell, so no routing lies
between the pad and the register. At the registers the window is shifted by the round trip, whose
spread narrows it.

.. list-table:: SDRAM budget on seed 2 at commit f8a3db4, relative to the mem edge that launched the command (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Latest
     - Earliest
   * - ``sdram_clock`` at its pin, 2.81 plus routing, 1.8 to 3.2 of clock to pad and 0.1 of PLL error
     - 6.56
     - 4.76
   * - data valid at the SDRAM from E0 + 20.4 until E0 + 25.2, with the trace out
     - 27.46
     - 30.46
   * - trace back with 0.2 of mismatch, LVCMOS33 input buffer
     - 1.90
     - 0.90
   * - window at the I/O input registers
     - 29.36
     - 31.36
   * - register clock at mem edge n + 4, routed, with 0.15 of skew
     - 30.10
     - 30.40
   * - margin, after 0.1 of setup and 0.3 of hold
     - 0.64
     - 0.66

.. list-table:: Command and write budget at the SDRAM on the same run (ns)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Outputs
     - Setup
     - Hold
     - Needed
   * - commands, addresses, write data and output enables, worst
     - 0.66
     - 3.19
     - 1.5, 0.8

The phase of ``mem_forward`` moves the command margins and the read window together, and 42 steps
is the phase at which the worst of the four margins is largest. ``make io-budget`` prints that phase
for every run. The controller measures the read latency in whole cycles with its pattern at
initialisation (8 cycles from its command to the word at the controller), so the phase only has to
place a ``mem`` edge inside the window. ``sdram_cke`` is constant and not timed.

A write that follows a read waits until the read data has left the bus, to avoid the card and the SDRAM
driving ``sdram_dq`` together.


USB FIFO bridge
===============

The bridge is a USB bridge in its synchronous FIFO mode. It drives
``bridge_clock`` at 60 MHz (16.67 ns). The card reads a byte in each cycle in which ``bridge_rxf_n`` is low
and it holds ``bridge_oe_n`` and ``bridge_rd_n`` low, and writes a byte in each cycle in which
``bridge_txe_n`` is low and it holds ``bridge_wr_n`` low with the data driven. ``bridge_oe_n`` goes low one
cycle before ``bridge_rd_n``, and the card drives ``bridge_data`` only while ``bridge_oe_n`` is high.

.. list-table:: Bridge figures (assumed, typical of a USB bridge in synchronous FIFO mode)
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

Relative to ``bridge_clock`` at the card's pin, the inputs change between 0.8 and 7.35 ns after a rising
edge. The bridge clock enters on a PCLK pin and reaches the I/O registers through its pad buffer, its
routing to the DCCA and the primary tree. The inputs are taken by the input registers of their I/O
cells on the falling edge, a high time after the bridge launched them, and move into the fabric at
the next rising edge, which is the edge at which they were taken before. A register on the rising
edge would see them change again 0.8 ns after the clock at the pin, before the clock itself has
arrived. The strobes and the write data leave from the output registers of their cells, and must be
valid at the card's pins no later than 16.67 - 0.5 - 8.0 - 0.5 = 7.67 ns after the rising edge there.
The data output enable stays in the fabric, because the card drives the bus for a cycle before the
first WR# strobe.

.. list-table:: Bridge budget on seed 2 of either image in the release run of 396a3f6 (ns)
   :header-rows: 1
   :widths: 64 18 18

   * - Check
     - Worst pin
     - Margin
   * - input setup at the falling edge, 7.50 + clock arrival - 7.35 - 1.20 - 0.1
     - ``bridge_data[0]``
     - 0.70
   * - input hold at the falling edge of a 9.17 high time, until the change after the next rising edge
     - ``bridge_data[0]``
     - 5.45
   * - output valid at the pin by 7.67, clock arrival and 1.8 to 3.2 of clock to pad
     - ``bridge_data[0]`` at 6.45
     - 1.22
   * - output hold at the bridge, earliest change at 3.75 and 1.0 of traces - 0.2
     - ``bridge_data[0]``
     - 4.55

The bridge figures give no duty cycle, and the budgets assume a high time of 7.50 to 9.17 ns (45 to
55 %). The falling-edge inputs are checked for setup at the shortest high time and for hold at the
longest, and their paths into the fabric below must fit in the low time that is left at the longest.

Reads from the bridge and writes to it both run at one byte a cycle. ``bridge_txe_n`` is taken on the
falling edge, half a period before the rising edge at which the bridge takes or refuses the byte on the
pins, so the card already knows at that edge whether the byte was taken. It then loads the output
registers as below.

.. list-table:: Write outputs after a rising edge at which ``bridge_wr_n`` was low
   :header-rows: 1
   :widths: 30 35 35

   * - ``bridge_txe_n`` at that edge
     - ``bridge_data``
     - ``bridge_wr_n``
   * - low, the byte was taken
     - the next byte of the reply, or unchanged if there is none yet
     - low if there is a next byte, otherwise high
   * - high, the byte was refused
     - the same byte
     - low

A refused byte is offered again at every edge until the bridge takes it, and the next byte is never
put on the pins before that. The host therefore receives every byte exactly once and in the order of
the reply, whatever the pattern of refusals. ``bridge_wr_n`` goes high when the card has no byte
ready, and the card then releases ``bridge_data`` one cycle after the edge that took the last byte.

Each of the ten falling-edge registers (``data_falling[7:0]``, ``rxf_falling`` and ``txe_falling``) must
reach the registers that take it at the next rising edge within the low time of the clock (7.50 ns).
``data_falling`` and ``rxf_falling`` go straight to ``data_sampled`` and ``rxf_sampled``. ``txe_falling``
goes through the write decision to the output registers and to the two registers that hold the next
bytes. nextpnr takes every I/O register as clocked on the rising edge and gives these paths a whole
period, so ``make io-budget`` and ``make golden-io-budget`` check the register cone of each of the ten
and print one margin for each. The check takes nextpnr's latest arrival at each end from any bridge
launch, which can only overstate the path, and subtracts the register setup, the routed clock
difference and the primary clock skew. It fails when one of the ten registers is missing from the
routing, is not the input register of its pin, samples on the rising edge or reaches no register, and
when an end has no routed arrival. The margins are in the budget results (section `Timing budgets`_).

A host that reads the log ring in 4 KB blocks is limited by the bridge bus. The 4,096 bytes of a block
take 68.27 us at one byte a cycle, and each block adds about 37 cycles for its 7 request bytes, the
turn of the bus from reading to writing, the first word from the SDRAM through both crossings and the
response code. ``tests/run host_read_rate`` at commit 83dd23c measured the rates below over 16 blocks
of the ring, with every word checked.

.. list-table:: Host read of the log ring, MEM_READ packets of 1,024 words
   :header-rows: 1
   :widths: 70 30

   * - Host behaviour
     - Rate
   * - MEM_READ packets back to back
     - 59.47 MB/s
   * - a REG_READ of REG_LOG_POINTER before each block
     - 58.97 MB/s
   * - the bridge refusing runs of 1 to 12 cycles, each cycle starting one with a 2 % chance (9,188 bytes refused)
     - 52.22 MB/s

The host's share of the SDRAM is counted in mem cycles, so MEM_READ and MEM_WRITE packets shorter
than 16 words can move fewer bytes than the bridge carries. Packets of one word get at most 10 MB/s
(specification, section "Host charge").

When ``bridge_clock`` stops, the card holds its bridge logic in reset until the clock is seen running
again, and loses any packet in progress.

Buffers and USB packets
-----------------------

The part holds the bytes in each direction in a buffer of its own. ``bridge_rxf_n`` is low while the
host-to-card buffer holds a byte, and ``bridge_txe_n`` is high while the card-to-host buffer is full. The
part sends the card's bytes to the host in USB 2.0 high-speed bulk packets of 512 bytes, of which the
first two are modem status, so a packet carries at most 510 bytes of the card's. A packet leaves when
the buffer holds a full one, or when the part's latency timer expires. The timer runs from the last
packet sent to the host, so the tail of a response that fills no packet waits for one expiry, while a
continuous stream does not. With nothing to send, the part still sends a packet of status bytes only
at each expiry, and libftdi1 then ends a read early with the bytes received so far.

.. list-table:: Bridge part figures used by the host program and the bridge model
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - host-to-card buffer
     - 1,024 bytes (assumed)
     - FTDI's product announcement of the FT232H
   * - card-to-host buffer
     - 1,024 bytes (assumed)
     - FTDI's product announcement of the FT232H
   * - rate in synchronous FIFO mode
     - up to 40 MB/s (assumed)
     - FTDI's product announcement of the FT232H
   * - USB packet, of which data
     - 512 bytes, 510 bytes
     - USB 2.0 high-speed bulk endpoint, two status bytes a packet
   * - latency timer
     - 16 ms by default, 1 to 255 ms
     - FTDI application note AN232B-04, "Data Throughput, Latency and Handshaking", section "Small
       Amounts of Data and End of Buffer Conditions"

The buffer sizes and the rate are marked assumed because they come from the part's announcement, not
from its datasheet. A host must not write more request bytes ahead of their responses than the
host-to-card buffer holds. The card takes no further request while its response waits on a full
card-to-host buffer, so a host blocked in such a write stops reading and neither side moves again.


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
       remaining data and answers ``0xEE 0x04`` instead of ``0xA1``. A MEM_READ that finds the SDRAM not
       ready answers ``0xEE 0x04`` alone. A MEM_READ that a memory reset cuts still sends ``0xA0`` and
       count words, the words after the reset as 0, followed by ``0xEE 0x04``.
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
The flash is assumed to need 2 ns of setup and 5 ns of hold, and to drive its output valid within
8 ns of the falling clock.

.. list-table:: Flash budget (ns)
   :header-rows: 1
   :widths: 64 18 18

   * - Check
     - Value
     - Margin
   * - flash clock at the configuration clock ball after its core edge, routed from its flop to
       USRMCLK and 1.0 to 5.0 through USRMCLK (assumed)
     - 5.38 to 9.45
     -
   * - ``flash_mosi`` setup at the flash, one core period after it changes
     - one core period, the clock, the trace mismatch and 2.0 of setup
     - 9.25
   * - ``flash_mosi`` hold at the flash
     - one core period, the clock, the trace mismatch and 5.0 of hold
     - 4.16
   * - ``flash_miso`` setup, sampled two core edges after the clock fell
     - two core periods, the clock, 8.0 of flash output delay, the traces and the buffer
     - 2.30
   * - ``flash_miso`` hold
     -
     - 10.85

The USRMCLK delay is the largest unknown, and the budget holds over its whole assumed range. The
figures are from seed 2 at commit f8a3db4, in the release run of the field upgrade.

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

The log ring holds 2^k records of four words at SDRAM word ``0x80_0000``, and record n since the last
log clear is in slot n mod 2^k. k is set by REG_LOG_RING_SIZE from 10 to 21 and is 21 (32 MB) after
reset. The host reads the ring with MEM_READ packets and keeps its own count of the records it has
read. The registers below are the host's side of the ring, and their bits are given in the
specification's register map.

.. list-table:: Log ring registers
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Use by the host
   * - REG_LOG_WRITTEN
     - Records written since the last log clear, modulo 2^22. Read it before a MEM_READ to bound the
       records that are complete. (REG_LOG_WRITTEN - REG_LOG_READ) mod 2^22 records are unread.
   * - REG_LOG_POINTER, REG_LOG_WRAPS
     - The same position as REG_LOG_WRAPS x 2^k + REG_LOG_POINTER. Read REG_LOG_POINTER first, which
       latches the wrap count of the same cycle, and then REG_LOG_WRAPS.
   * - REG_LOG_RING_SIZE
     - k for the next log clear. Write it, then clear the log (bit 2 of REG_LOG_CONTROL).
   * - REG_LOG_READ
     - Write the count of records read, modulo 2^22, after each MEM_READ. Read it back after each
       MEM_READ, and drop the records below it, which were overwritten while the packet ran.
   * - REG_LOG_OVERRUN
     - Records lost because the ring was full of unread records.
   * - REG_LOG_CONTROL bit 4
     - 0 to overwrite the oldest unread records (with the trigger), 1 to keep them and discard new
       records, trace first.
   * - REG_LOG_CONTROL bit 5
     - Set it in the write that clears the log (bit 2) to clear every port's class counts and
       PORT_LOG_DROPPED at the same boundary (field upgrade only). Counts and ring then reconcile with
       traffic running.

At minimum-size traffic the log writes 22.2 MB/s, so a host that reads at that rate loses nothing.


Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a tag is reused while an old completion for it is still due
     - The free list is FIFO and error retirements pass through quarantine. In steady traffic a tag
       that finishes cleanly is reused after at least 96 - Q other allocations, where Q tags are in
       quarantine (19 at a 1 % drop rate and full load, so 77). A retrain with 160
       requests live puts all 160 tags in quarantine, the next 96 requests take the free list, and
       each tag released from quarantine (QUARANTINE after the retrain) can then be issued again at
       once. The old copy carries the old generation or epoch and gives DUPLICATE, LATE or
       STALE_EPOCH without touching the live entry. Copies older than 16 reuses (69 us at full rate
       with 160 live) can alias, and the SoC model keeps its delays below that.
   * - two frames carry the same completion piece
     - Pieces are judged in arrival order. The first is judged normally and the second gives
       DUPLICATE. If the first frame failed its CRC, it does not arrive and the second is judged
       normally.
   * - two frames carry different pieces of one read
     - Pieces must arrive in offset order. A piece ahead of its turn gives GAP_OVERRUN and retires the
       request, and the pieces after it up to the one that ends the request give no record, or a
       secondary STALE_EPOCH when they land after a retrain. A piece already received gives DUPLICATE.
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
     - Applies from the record made two core cycles after the register file takes the write, which is
       the relay to the port. A record made before that uses the old value.
   * - start while the port runs
     - Ignored. ``running`` stays high after END or stop until every repair of the run has retired,
       and ``done`` rises with its fall, so a start made when ``done`` is seen is always taken.
   * - a write retired with an error near the end of a script, and a new start
     - The run holds ``running`` high and ``done`` low until the repair of that write has retired
       cleanly, failed for the third time by timeout, gap or bad status, or been cut by a retrain for
       the fourth time. The new run then starts with no repair due, and its write and read-back of the
       same word give no record.
   * - an error stop while requests are outstanding
     - The descriptor or request that stops the script is not executed, and PORT_SCRIPT_POINTER keeps
       the word address of that descriptor (for a bad LOOP, the LOOP itself) until the next start.
       A request that passed its checks before it and waits for a tag is still issued, unless the stop
       is a failed repair. Outstanding requests retire, pending repairs are taken and dropped, and
       ``running`` then falls with ``done`` clear.
   * - stop, retrain or enable cleared while the port runs
     - Stop ends issuing at the next request boundary and lets outstanding requests and pending
       repairs finish. Retrain
       takes the link down, retires all outstanding requests as RETRAIN and lets the script continue
       after link-up. A repair retired this way is issued again after link-up with the same attempt
       number, up to three times for one write. The fourth such cut ends the repairs of the write. It
       stops the script with stop reason 5 (repair cut by retrains), the words stay held, and the tag
       gives REPAIR_FAILED with detail_b 4 when it leaves quarantine. Other ports run on. Clearing
       enable takes the link down until enable is set again, and the script waits.
   * - two retrain causes at once
     - One retrain, counted once in PORT_RETRAINS.
   * - reading counters while a port runs
     - Each register is read as it is at the access. Only REG_TIME_LOW with REG_TIME_HIGH and SUM_LOW
       with SUM_HIGH are read as a pair. A consistent set needs the port stopped.
   * - a histogram bin read and an increment of the same bin
     - The read is an operation of the bin pipeline. It returns every increment taken before it, and
       with clear on read set it empties the bin in the same operation, so a later increment lands in
       the emptied bin. No count is lost or returned twice, and the read answers in a fixed time.
   * - a write of PORT_HISTOGRAM_CONTROL or PORT_HISTOGRAM_OFFSET while requests finish
     - Counts already in the bins stay. A request whose last piece landed more than 2.1 us before
       the write is binned by the old settings and one that landed after the write's answer by the new
       ones. Between the two it can be either.
   * - a histogram clear (PORT_HISTOGRAM_CONTROL bit 31) while requests finish
     - Every bin of the port reads 0 from the next cycle. A request that landed within 2.1 us before
       the clear is in the emptied bins or in the new ones. The latency statistics, the error counters
       and other ports' bins are untouched, so the bins' sum can fall short of the COUNT words.
   * - a burst of done requests while the host reads statistics
     - Done requests wait in a queue of 64 while register reads go first. A request that finds it full
       is counted in PORT_STATISTICS_LOST. The specification's bound keeps it below full at 160
       outstanding.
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
       words. REG_LOG_WRITTEN read before the MEM_READ bounds the records that are complete. In
       overwrite mode a record below REG_LOG_READ read after the MEM_READ may be a newer one, and the
       host drops it.
   * - the ring is full of unread records
     - With bit 4 of REG_LOG_CONTROL clear the newest record replaces the oldest unread one, and
       REG_LOG_READ moves on. With it set the new record is discarded, and TRACE records are discarded
       once 2^(k-5) free slots or fewer remain (65,536 in the full ring). Either way
       REG_LOG_OVERRUN counts the loss.
   * - a REG_LOG_READ write and a record that overwrites an unread one
     - The write applies first, and REG_LOG_READ is moved past the overwritten records up to three
       cycles later, counting in REG_LOG_OVERRUN only those that the written value leaves unread. A
       write that would put REG_LOG_READ ahead of the records handed to the memory or more than 2^k
       records behind them is ignored.
   * - a core reset or memory reset while log writes are in flight
     - REG_LOG_READ and REG_LOG_OVERRUN keep what the commands handed to the memory port gave them,
       and REG_LOG_WRITTEN stays at the last confirmed record. Every slot between the two holds the
       whole record that its number names, and the ring continues after the last confirmed record
       (specification, section "Counts of the ring").
   * - a record overwritten between the host's REG_LOG_READ read and its REG_LOG_READ write
     - The record is counted in REG_LOG_OVERRUN although the host read it before it was written over,
       so records read plus REG_LOG_OVERRUN can exceed the records written. The card cannot tell such
       a record from one the host dropped, because the read has no effect and the write carries only
       the host's count. For one read returning R and the following write of C, the excess is
       min(C, R') - R, or 0 if that is negative, where R' is REG_LOG_READ as the write arrives. It is
       0 when the ring keeps a free slot between the two accesses, and always 0 in keep mode. It is at
       most the records that the merge hands to the memory between the two accesses. The ports' caps
       hold these to 40 plus one for every 6 core cycles, because at most two commands of four are
       taken and not yet handed over. It is also at most the rise of REG_LOG_OVERRUN from a read
       just before the REG_LOG_READ read to one just after the write, which a host can measure.
       Over a run the excess is the sum over the host's read and write pairs, and records read plus
       REG_LOG_OVERRUN never fall short of the records written.
   * - a REG_LOG_POINTER read and a command that crosses the end of the ring
     - The pointer and the wrap count latched by the read are taken in one cycle, so
       REG_LOG_WRAPS x 2^k + REG_LOG_POINTER is a position the merge has held, and REG_LOG_WRAPS
       keeps that value until the next REG_LOG_POINTER read.
   * - a REG_LOG_RING_SIZE write while the log runs
     - Stored and read back at once, used by the merge from the next log clear.
   * - a log clear while records wait in the builders
     - The clear takes effect in the flush cycle, once the merge has no command in flight. Every
       record waiting in a builder and every event stamped before the flush cycle belongs to the old
       log and is not written or counted as dropped. Events made in the flush cycle or later are in
       the new log after its clear MARK.
   * - a joint clear (REG_LOG_CONTROL bits 2 and 5) while traffic runs
     - Class counts and PORT_LOG_DROPPED of every port are cleared in the flush cycle, and for 2^20
       cycles the class counts leave out events stamped before it, as the builders do. For every port
       and class, the records in the new ring plus those counted in PORT_LOG_DROPPED, REG_LOG_DROPPED
       and REG_LOG_OVERRUN equal the class count (for TRACE, the sampled candidates). A MARK lost to a
       full ring or a memory reset is in the drop counts too. The latency statistics and histogram are
       not cleared.
   * - a statistics clear (REG_CONTROL bit 2) and a log clear without bit 5, one after the other
     - Two boundaries. Records made between the statistics clear and the log's flush cycle are counted
       by the statistics and emptied by the flush, so the counts can exceed the ring and the drop
       counts. This is the only form in the release 1.0 configuration.
   * - two records of one port in one cycle
     - Both are kept, in the scoreboard's order, unless the port's record FIFO is full.
   * - a port's records above its cap of one record per 24 core cycles
     - They wait in the port's record FIFO and are dropped and counted in PORT_LOG_DROPPED only when it
       is full. Other ports' records are not held back.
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
