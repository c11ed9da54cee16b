Bullhead-RPD integration notes
==============================

Bullhead-RPD is one hard block of 3,740 x 1,870 um with its long side
south. It abuts the cleanup decoder array, which drives its input stream, and
the coefficient merge block, which takes its output stream. These notes give
what you need to place it on the chip. The ports, registers and reset behaviour
are given in the interface document.

Changes in release 1.2
----------------------

Release 1.2 is a metal-only ECO on release 1.1: the same cells in the same
places, and new wiring on met1 to met3 only.

- STATUS bit 6 is IDLE, 1 while the array holds no work. Before you clear
  CTRL.enable or assert ``rst_n``, stop the input stream, wait 22 ``pclk``
  cycles (440 ns) after the last beat that you sent, and poll STATUS until
  IDLE reads 1. A read that ends with ``pslverr`` reads IDLE as 0, and so does
  every read of release 1.1, so firmware that waits for a 1 never resets a
  release 1.1 block or a block whose registers are not yet open. Give the poll a
  time-out of a few hundred microseconds: stray data for a lane without a
  descriptor, or a plane without TLAST, keeps IDLE at 0 for good. The interface
  document derives the 22 cycles and lists these states.
- ID reads 0x5250_0205 (design revision 2, five lanes), where releases 1.0 and
  1.1 read 0x5250_0105. Firmware can tell the releases apart by ID bits 15:8.
- The masks that change are li1, mcon, met1, via, met2, via2 and met3, and via3
  and met4, where five nets lose short pieces of wire. The diffusion, poly, well
  and implant masks, via4 and met5 are release 1.1's, so a respin of release 1.1
  wafers held before li1 serves.
- The pins, the pin order, the outline, the supply straps, the scan chains
  (8 chains of 2,476 flops, in the same order) and the port budgets are
  unchanged. The clock tree's cells and most of its wiring are release 1.1's.
  One spare flop, the capture bit of IDLE, moved from a ``clk`` leaf to an APB
  clock leaf; in test mode that leaf carries ``clk`` like every ``pclk``
  register.

Changes since release 1.0
-------------------------

Release 1.1 changes the inside of the block only where the chip can see it as
follows.

- Every pin keeps its release 1.0 position, edge and layer (the pin table at
  the end of these notes is the release 1.1 layout's, and it was compared with
  release 1.0's).
- The clock insertion delay is about 1.2 ns longer at the slow corner (table
  below), because the tree starts from a designed trunk and is deeper. Balance
  the chip's tree to the new figures.
- The scan chains hold 2,476 flops each, where they held 2,434 or 2,435.
  Regenerate the scan patterns and shift 2,476 cycles.
- The block holds 166 groups of spare cells (``spare_*``) for fixes in metal.
  They are tied off and cost nothing in function. Their flops are on the chains.
- The LEF's obstructions follow the new macro positions. Its supply straps and
  port budgets are unchanged.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 9.523 ns
     - 105 MHz. Clocks both streams and both neighbours.
   * - ``pclk``
     - 20 ns
     - 50 MHz APB clock, asynchronous to ``clk``. The block needs no phase
       relation between the two.
   * - ``clk`` in shift
     - 40 ns
     - 25 MHz scan shift. In test mode it also clocks the ``pclk`` domain.

Both clock pins are on the north edge and are timed with a
``sky130_fd_sc_hd__clkbuf_8`` as their driver. Uncertainty is 3% of the period
for setup and 50 ps for hold.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, may be asserted asynchronously, and are synchronized inside the
block, so you may release them at any time. Each must be asserted for at least
320 ns. You may reset either domain alone, and the other keeps working. After
``rst_n`` the block numbers restart at 0, so the cleanup array must restart its
own block count with the same reset.

A power-on sequence is:

#. Hold ``test_mode`` and ``scan_en`` at 0, start both clocks, and assert both
   resets for at least 320 ns.
#. Release both resets in any order.
#. Wait 32 ``pclk`` cycles (640 ns) before the first access to CTRL, STATUS or
   BLOCKS. ID answers at once. An earlier access may end with ``pslverr``.
#. Start the streams. ``s_axis_tready`` and the lane ready bits rise by
   themselves.

Accesses to CTRL, STATUS and BLOCKS end with ``pslverr`` from the fourth
``pclk`` edge after ``rst_n`` is asserted, and a transfer between the clocks
that meets a reset never lands after its release. The interface document
gives the details.

Test mode
---------

Drive ``test_mode`` from a static test control and change it only while both
resets are asserted. In functional use ``test_mode`` and ``scan_en`` are 0.
``scan_en`` may be 1 only while ``test_mode`` is 1. There are 8 scan chains, on
``scan_in[7:0]`` and ``scan_out[7:0]`` at the north edge, clocked by ``clk``
(2,476 flops each, the spare cells' flops among them). A scan test runs as
follows:

#. Assert both resets, set ``test_mode`` to 1, and run ``clk`` at up to 25 MHz.
   The ``pclk`` domain then runs on ``clk`` and ``presetn`` has no effect.
#. Release ``rst_n``, set ``scan_en`` to 1 and shift 2,476 cycles.
#. Set ``scan_en`` to 0 for the capture cycles, then shift out again.
#. Assert both resets before ``test_mode`` returns to 0.

The hand-off Liberty has a model of the shift mode at each corner, so the
chip's test timing can use the block's own arcs.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South
     - ``s_axis`` from the west end (tdata bit 0 first, then tkeep, tuser,
       tdest, tlast, tvalid, tready and the lane ready bits), then ``m_axis``
       (tdata bit 0 first, then tlast, tvalid, tready). This is the neighbours'
       own bit order, so the stream nets run straight across the abutment.
   * - North
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out``

Every signal pin is on met2 at the die edge. The pin table at the end of these
notes gives each pin's position. It is generated from the routed DEF by
``scripts/pin_table.py`` (``make pin-table``), and ``make handoff`` fails if
the committed table no longer matches the layout.

Signals inside the block use met1 to met4, and the block's LEF obstructs met1
to met4. The power grid uses met4 straps running north to
south and met5 straps running east to west, so route no chip signal over the
block. Keep chip cells and wires 10 um clear of the outline, the width of the
block's own core margin, except for the nets that meet the pins. The macros sit
at least 10 um inside the outline, so nothing of theirs reaches the edge.

Supply
------

The met5 straps are the block's supply pins over their whole length: 67 of VDD
and 68 of VSS, 3.2 um wide at a 27.2 um pitch, from x = 10.12 to 3,729.68 um.
Feed every strap at both its west and its east end. The block was signed off
with ideal supplies at those 270 points only (``[power]`` in
``signoff/bullhead_rpd.toml``, written by ``scripts/power_sources.py``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value (run 011)
   * - Power on the workload, typical corner
     - 306.1 mW
   * - Mean current per VDD strap, half from each end
     - 2.5 mA
   * - Static drop inside the block, VDD and VSS
     - 0.59% and 0.55% of 1.8 V
   * - Share of the 3% limit that the block takes
     - 1%, so 2% is left for the chip's grid up to the strap ends

The block's drop adds to the chip's, so hold the chip's own drop to the strap
ends within 2%.

Clock insertion delay
---------------------

Balance the chip's tree to these arrivals at the block's registers, measured
from the ``clk`` pin on the routed layout with extracted wires (``make
flow-clock-report``, run 013). The spread between the earliest and the latest
register is the block's own skew.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ss_100C_1v60
     - 5.208
     - 6.038
     - 0.282
   * - tt_025C_1v80
     - 2.887
     - 3.316
     - 0.125
   * - ff_n40C_1v95
     - 1.922
     - 2.204
     - 0.080

The port budgets below already count from the mean arrival at the registers.
``pclk`` reaches its 105 registers 2.46 to 2.75 ns after its pin at the slow
corner.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Ports
     - Input delay
     - Output delay
     - Time left inside the block
   * - ``s_axis`` inputs
     - 3.8 ns
     -
     - 9.523 - 0.286 - 3.8 = 5.44 ns to the first register
   * - ``s_axis_tready``, lane ready
     -
     - 4.3 ns
     - 9.523 - 0.286 - 4.3 = 4.94 ns from the register
   * - ``m_axis`` outputs
     -
     - 4.3 ns
     - 4.94 ns from the register
   * - ``m_axis_tready``
     - 3.8 ns
     -
     - 5.44 ns to the first register
   * - APB
     - 10 ns
     - 10 ns
     - 20 - 0.6 - 10 = 9.4 ns

Every output of the streams comes straight from a register. The block's inputs
are timed with a ``sky130_fd_sc_hd__buf_2`` as their driver and its outputs
with a 10 fF load. In the shift mode every port has a budget of 10 ns.

What the neighbours must guarantee
----------------------------------

The cleanup decoder array must:

- keep the five sender's rules of the interface document, in particular send
  data only to lanes whose ready bit is high and send each lane's blocks whole,
- send block n's data with TDEST = n mod LANES and count blocks from 0 after
  each reset of the ``clk`` domain,
- hold a beat stable with TVALID high until it is accepted,
- meet the 3.8 ns input delay on ``s_axis`` and accept ``s_axis_tready`` and the
  lane ready bits 4.3 ns after the clock edge.

The coefficient merge block must:

- take blocks in block order, with TLAST on the last beat of each,
- meet the 3.8 ns input delay on ``m_axis_tready``. It may hold
  ``m_axis_tready`` low for any time.

The APB master must follow APB3, accept ``pslverr`` on accesses to the ``clk``
side while that domain is in reset, and wait at least 640 ns after a STATUS
clear before it relies on a read of STATUS.

.. include:: pin_table.rst
