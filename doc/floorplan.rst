=========
Floorplan
=========

The LFE5U-85F is a grid of 126 columns by 95 rows of tiles, with X counted from the left edge and Y
from the top edge. The LVDS banks sit on the two sides. Bank 7 spans rows 11 to 44 and bank 6 rows 47
to 83 on the left, and banks 2 and 3 take the same rows on the right. The 3.3 V banks 0 and 1 run along
the top and carry the SDRAM data, most of its command pins and the bridge. Bank 8, with the
configuration pins and seven SDRAM pins (CKE, CS#, DQM, BA0, BA1, A9, A11 and A12), is at the bottom
left.

Each port's logic is kept in the quadrant next to its own bank, and the shared units are placed
freely, which puts them in the middle of the device between the four quadrants. The mem side of the
memory system's client ports is held in one box with the arbiter, below the controller, and the
client side of each port follows its client.


Regions
=======

.. list-table:: Regions (X and Y in tiles, inclusive)
   :header-rows: 1
   :widths: 30 22 48

   * - Units
     - Box
     - Reason
   * - port 0: link, engine, judge, log, stats
     - X 1-62, Y 1-46
     - next to bank 7
   * - port 1
     - X 1-62, Y 47-93
     - next to bank 6
   * - port 2
     - X 63-124, Y 1-46
     - next to bank 2
   * - port 3
     - X 63-124, Y 47-93
     - next to bank 3
   * - memory, host, registers, flash, merge, clocks
     - none
     - between the quadrants, close to all four ports and under the top banks
   * - the inhibit copy of CS# and DQM (``corner_inhibit_copy``)
     - X 24-40, Y 44-62
     - half way between the controller under the top banks and those pins in bank 8
   * - mem-clock flops of the arbiter, of the six memory ports and of their reset copies, with the
       logic that drives them
     - X 46-78, Y 12-40
     - the arbiter's pick and grant reach the ports' readiness, queue heads, pops and response-space
       counts within one mem cycle

A quadrant holds about 20,900 LUT4, against some 8,800 to 9,500 used by one port (link 2,400, judge
3,700, engine 2,000, statistics 1,700, log builder 800, as placed at commit 7e79fb1), so it is filled
to about 45 % by its own port and leaves room for the shared units that the placer puts at its inner
corner. In the field upgrade each statistics unit holds about 2,900 LUT4 (2,896 to 2,919 as placed at
commit f8a3db4), which fills a quadrant to about half. Each port's block RAMs (23 DP16KD: judge 7, log builder 8, engine 4, statistics 4) are a fraction of the RAM columns in its quadrant.

The boxes are kept in ``flow/floorplan.py`` (``REGIONS``). ``make pnr`` gives the script to nextpnr as
``--pre-place flow/floorplan.py``, and ``FLOORPLAN_UNITS`` names the per-port units to box. Only the
flops and block RAMs are boxed, and the LUTs follow them, because a LUT may carry the name of
another port's net while it feeds a flop of this port, and boxing both would split a LUT and flop
pair that nextpnr packs together. The memory box takes a flop only when its clock is mem and it sits
in the arbiter, a memory port or a port's reset copy, so the client side of every port, the controller
and all block RAMs stay free. It also takes the LUT that drives each such flop, with that LUT's whole
carry chain or LUT RAM, because nextpnr packs a flop with its driver. With the flops alone, the static
placer's final legalisation ran for over ten minutes on some seeds and was stopped, as the box of whole
units had done before. The script stops nextpnr with an error when a named unit matches no cell in some
quadrant, when the inhibit copy of bank 8 is not found, or when no flop matches the memory box. The same script reads a routed netlist and reports, per unit, the mean, the
spread and the share of cells inside the unit's box, and draws the placement.


.. figure:: floorplan.png

   Placement by tile of the committed seed 2 at commit f8a3db4 (field upgrade), from its release run.
   The golden build of the release 1.0 configuration is placed with the same boxes. Port 0 is blue, port 1 cyan, port 2 red, port 3
   orange, the memory system green, the host, register file and flash engine purple, the log merge
   brown and everything else grey. Block RAM tiles are black.


Constraints
===========

nextpnr-ecp5 offers three ways to place logic.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mechanism
     - Use in this design
   * - ``BEL`` attribute
     - fixes one cell to one site. It is used for the three PLLs.
   * - LPF
     - takes ``LOCATE``, ``IOBUF``, ``FREQUENCY``, ``PERIOD`` and ``SYSCONFIG`` only. ``UGROUP`` and
       ``REGION`` lines are ignored with a warning, so regions cannot be given here.
   * - ``--pre-place`` Python script
     - ``ctx.createRectangularRegion`` makes a box and ``ctx.constrainCellToRegion`` keeps a packed cell
       in it. The static placer honours it, and the regions above use it.


Paths that cross the device
===========================

The register file, the log merge and the memory system serve all four ports, so some of their paths
cross half the device whatever the placement. Each such path leaves its sender from a register and
crosses in plain register stages with no logic between them, so that the placer can put a stage
halfway.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Stages
   * - port settings from the register file
     - two plain stages, the second beside the port (``relay_*`` and ``local_*`` in the core)
   * - judge events to the log builder and the statistics
     - one register at the judge and one copy at each receiver
   * - register read multiplexers
     - each port window and the global window has its own copy of the address
   * - SDRAM command and data pins
     - the controller's output register and one plain stage before the I/O register
   * - SDRAM pin reset
     - its own reset synchronizer, then a registered inhibit with one copy for the command pins and
       one for the data pins, so no gate sits on the route to the pins' set inputs
   * - memory reset within the memory system
     - one shared register, then two kept chains, one for the controller and one for the rest of the
       unit, and a kept last stage for each memory port beside its client
   * - a memory port's command queue, write-data queue and response credits
     - the gray pointers, the popped count and the held reset of each port cross from the client to
       its mem side in the memory box, within the 7.5 ns bound of the crossings check (clock and reset
       plan, section "Crossings")
   * - the arbiter's grant to a memory port's command queue
     - registered beside the queue, which pops a cycle after the grant, both in the memory box


Placement history
=================

The first placement was free and put the scoreboards of three ports in the middle third, up to 47
tiles from their side. Boxes for the outer thirds of the device (41 columns a side) would have
been filled to about 90 %, and neither placer finished legalising them. Quadrant boxes for every per-port unit routed on the
first attempt and raised the core clock from 61.07 to 66.89 MHz on the same netlist
(runs/floorplan_quadrants.md). Port boxes of the outer 50 columns, leaving the middle to the shared
units, gave more wire and did not converge in the router, so the quadrants are kept. The runs that
followed are in runs/merged_seeds.md, with the placement picture of each.
