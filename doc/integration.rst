Bullhead-RPD integration notes
==============================

Bullhead-RPD is one hard block of 3,740 x 1,870 um with its long side
south. It abuts the cleanup decoder array, which drives its input stream, and
the coefficient merge block, which takes its output stream. These notes give
what you need to place it on the chip. The ports, registers and reset behaviour
are given in the interface document.

Changes in release 2.1
----------------------

Release 2.1 is release 2.0 with clock gates on most of its registers, which
lowers the power at 120 MHz. It is pin- and footprint-compatible with release
2.0, and firmware sees no change, but the layout is new. The chip must be
rebalanced, retimed with the new views and given new scan patterns.

- The pins, the pin order, the outline, the supply straps and the port budgets
  are release 2.0's. The LEF keeps the same footprint and pins. Every mask is
  new, so no wafer of release 2.0 serves release 2.1.
- The clock insertion delay changes at every corner, because the tree hangs
  the 164 clock gates at new points. Rebalance the chip's clock tree to the
  new arrivals (section "Clock insertion delay"). The slow corner now gives
  4.09 to 4.77 ns, against 4.289 to 5.040 ns in release 2.0.
- There are still 8 chains, and the block holds as many scan flops as release
  2.0, since the gates add no register. The chains are stitched anew on the new
  placement, so their order differs, and section "Test mode" gives their
  lengths. Generate the scan patterns again, with the clock gates modelled.
- The timing views are new. Take the Liberty models, the SDC and the SPEF from
  ``make handoff`` of release 2.1.
- The reset minimum, the IDLE lag bound and the wait before the first access
  are release 2.0's.
- The power at 120 MHz on the workload is 261.2 mW (release 2.0:
  349.2 mW). Section "Supply" gives the current and the drop.
- ID reads 0x5250_0205, as in releases 1.2 and 2.0, because release 2.1 keeps
  their register map and behaviour. Firmware cannot tell the releases apart.
  The hand-off views' manifest names the commit.

Changes in release 2.0
----------------------

Release 2.0 runs ``clk`` at 120 MHz (8.333 ns). It is pin- and
footprint-compatible with release 1.2, but it is not a drop-in replacement:
the layout is new, and the chip must be rebalanced, retimed and given new scan
patterns.

- The pins, the pin order, the outline and the supply straps are release 1.2's.
  The LEF keeps the same footprint and pins. Every mask is new, so no wafer of
  release 1.1 or 1.2 serves release 2.0.
- The clock insertion delay changes at every corner, because the clock tree is
  designed anew for the shorter period. Rebalance the chip's clock tree to the
  new arrivals (section "Clock insertion delay"). A chip tree balanced for
  release 1.2 would clock the block early, so the stream outputs could change
  before the merge block's edge and break its hold.
- The scan chains are longer, because of the new registers. There are still 8
  chains, and section "Test mode" gives their length. Generate the scan
  patterns again.
- Each reset must be held for at least 320 ns, which is 39 ``clk`` cycles at
  8.333 ns (release 1.2: 34 cycles at 9.523 ns). A reset counted as 34 cycles
  of the new clock is too short.
- The timing views are new. Take the Liberty models, the SDC and the SPEF from
  ``make handoff`` of release 2.0, not release 1.2's.
- The stream ports keep the 3.8 ns input and 4.3 ns output budgets at 120 MHz,
  which leave 4.25 ns and 3.75 ns inside the block (release 1.2: 5.44 and 4.94
  ns). The neighbours must meet the same delays in the shorter period.
- With ``clk`` at 120 MHz the IDLE lag bound is 21 ``pclk`` cycles and the
  first access after a reset waits 31. The figures that hold over the whole
  clock range are release 1.2's 22 and 32.
- The power at 120 MHz is given in section "Supply".
- ID reads 0x5250_0205, as in release 1.2, because the grade keeps release 1.2's
  register map and behaviour. Firmware cannot tell the two releases apart.
  The parts are told apart by their hand-off views, whose manifest names the
  commit.

Changes in release 1.2
----------------------

Release 1.2 was a metal-only ECO on release 1.1: the same cells in the same
places, and new wiring on met1 to met3 only.

- STATUS bit 6 is IDLE, 1 while the array holds no work (section "Draining
  before a reset"). A read that ends with ``pslverr`` reads IDLE as 0, and so
  does every read of release 1.1, so firmware that waits for a 1 never resets a
  release 1.1 block or a block whose registers are not yet open.
- ID reads 0x5250_0205 (design revision 2, five lanes), where releases 1.0 and
  1.1 read 0x5250_0105. Firmware can tell these releases apart by ID bits 15:8.
- The masks that changed were li1, mcon, met1, via, met2, via2 and met3, and
  via3 and met4, where five nets lost short pieces of wire. The diffusion, poly,
  well and implant masks, via4 and met5 were release 1.1's, so a respin of
  release 1.1 wafers held before li1 served.
- The pins, the pin order, the outline, the supply straps, the scan chains
  (8 chains of 2,476 flops, in the same order) and the port budgets were
  release 1.1's. The clock tree's cells and most of its wiring were release
  1.1's. One spare flop, the capture bit of IDLE, moved from a ``clk`` leaf to
  an APB clock leaf. In test mode that leaf carries ``clk`` like every ``pclk``
  register.

Changes in release 1.1
----------------------

Release 1.1 changed the inside of the block only where the chip can see it as
follows.

- Every pin kept its release 1.0 position, edge and layer (the pin table was
  compared with release 1.0's).
- The clock insertion delay was about 1.2 ns longer than release 1.0's at the
  slow corner, because the tree started from a designed trunk and was deeper.
- The scan chains grew to 2,476 flops each from 2,434 or 2,435.
- The block holds 166 groups of spare cells (``spare_*``) for fixes in metal.
  They are tied off and cost nothing in function. Their flops are on the chains.
- The LEF's obstructions followed the new macro positions. Its supply straps and
  port budgets were unchanged.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 9.523 to 8.333 ns
     - 105 to 120 MHz. Clocks both streams and both neighbours. The block is
       timed at 8.333 ns, and the firmware figures in these notes hold over
       the whole range.
   * - ``pclk``
     - 20 ns
     - 50 MHz APB clock, asynchronous to ``clk``. The block needs no phase
       relation between the two.
   * - ``clk`` in shift
     - 40 ns
     - 25 MHz scan shift. In test mode it also clocks the ``pclk`` domain.

Both clock pins are on the north edge and are timed with a
``sky130_fd_sc_hd__clkbuf_8`` as their driver. Setup uncertainty is 0.286 ns on
``clk`` (release 1.2's figure, kept although it is more than 3% of 8.333 ns) and
3% of the period on ``pclk`` and in shift. Hold uncertainty is 50 ps.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, may be asserted asynchronously, and are synchronized inside the
block, so you may release them at any time. Each must be asserted for at least
320 ns, which is 34 ``clk`` cycles at 105 MHz and 39 at 120 MHz. You may reset
either domain alone, and the other keeps working. After ``rst_n`` the block
numbers restart at 0, so the cleanup array must restart its own block count
with the same reset.

A power-on sequence is:

#. Hold ``test_mode`` and ``scan_en`` at 0, start both clocks, and assert both
   resets for at least 320 ns.
#. Release both resets in any order.
#. Wait 32 ``pclk`` cycles (640 ns) before the first access to CTRL, STATUS or
   BLOCKS. ID answers at once. An earlier access may complete with
   ``pslverr``.
#. Start the streams. ``s_axis_tready`` and the lane ready bits rise by
   themselves.

Accesses to CTRL, STATUS and BLOCKS that complete at the fifth ``pclk`` edge
after ``rst_n`` is asserted or later complete with ``pslverr``, and a transfer
between the clocks that meets a reset never lands after its release. The
interface document gives the details.

Draining before a reset
~~~~~~~~~~~~~~~~~~~~~~~

STATUS bit 6, IDLE, is 1 while the array holds no work. Before you clear
CTRL.enable or assert ``rst_n``, stop the input stream, wait 22 ``pclk`` cycles
(440 ns) after the last beat that you sent, and poll STATUS until IDLE reads 1.
Give the poll a time-out of a few hundred microseconds, because stray data for
a lane without a descriptor, or a plane without TLAST, keeps IDLE at 0 for good.
The interface document derives the 22 cycles and lists these states.

Test mode
---------

Drive ``test_mode`` from a static test control and change it only while both
resets are asserted. In functional use ``test_mode`` and ``scan_en`` are 0.
``scan_en`` may be 1 only while ``test_mode`` is 1. The scan chains are on
``scan_in[7:0]`` and ``scan_out[7:0]`` at the north edge and are clocked by
``clk``. The spare cells' flops are on them, those on ``pclk`` included.
``scan_en`` also holds every clock gate open, so the chains shift through the
gated flops. In capture each gate follows its functional enable, so the pattern
generator must model the 164 gates (``sky130_fd_sc_hd__sdlclkp_4``, SCE on
``scan_en``).

.. list-table:: Scan chains of release 2.1 (run 025)
   :header-rows: 1
   :widths: 50 50

   * - Chain
     - Flops
   * - 0
     - 2,622
   * - 1
     - 2,622
   * - 2
     - 2,622
   * - 3
     - 2,623
   * - 4
     - 2,622
   * - 5
     - 2,622
   * - 6
     - 2,622
   * - 7
     - 2,623

Release 2.0's chains held 2,622 to 2,623 flops each (run 020), and release
1.2's 2,476.

A scan test runs as follows:

#. Assert both resets, set ``test_mode`` to 1, and run ``clk`` at up to 25 MHz.
   The ``pclk`` domain then runs on ``clk``, and its internal reset follows
   ``rst_n``.
#. Release both resets, ``presetn`` no later than ``rst_n``, then set
   ``scan_en`` to 1 and shift as many cycles as a chain holds flops.
#. Set ``scan_en`` to 0 for the capture cycles, then shift out again.
#. Assert both resets, ``rst_n`` no later than ``presetn``, before
   ``test_mode`` returns to 0.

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
Feed every strap at both its west and its east end. The block is signed off
with ideal supplies at those 270 points only (``[power]`` in
``signoff/bullhead_rpd.toml``, written by ``scripts/power_sources.py``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1, 120 MHz (run 025)
     - Release 2.0, 120 MHz (run 020)
   * - Power on the workload, typical corner
     - 261.2 mW
     - 349.2 mW
   * - Mean current per VDD strap, half from each end
     - 2.2 mA
     - 2.9 mA
   * - Static drop inside the block, VDD and VSS
     - 0.53% and 0.51% of 1.8 V
     - 0.68% and 0.67% of 1.8 V

The power figures rest on the SRAM macros' typical-only views and are
estimates.

The block's drop adds to the chip's, so hold the chip's own drop to the strap
ends within 3% less the block's drop.

Clock insertion delay
---------------------

Balance the chip's tree to these arrivals at the block's registers, measured
from the ``clk`` pin on the routed layout with extracted wires (``make
flow-clock-report`` in the release run of release 2.1). The spread between
the earliest and the latest register is the block's own skew. Release 2.0's
registers arrived 4.289 to 5.040 ns after the pin at the slow corner (run 020),
so a chip tree balanced for release 2.0 must be balanced again.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ss_100C_1v60
     - 4.109
     - 4.767
     - 0.226
   * - tt_025C_1v80
     - 2.219
     - 2.621
     - 0.168
   * - ff_n40C_1v95
     - 1.470
     - 1.738
     - 0.113

The earliest figure is an early arrival and the latest a late one, each with
the 5% OCV derate, over every ``clk`` register and SRAM clock pin, those behind
the clock gates included (run 025). The late arrivals alone spread over
0.226 ns at the slow corner, which is the register skew of the
clock report.

The port budgets below already count from the mean arrival at the registers.
The same clock report gives ``pclk``'s arrival at its registers.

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
     - 8.333 - 0.286 - 3.8 = 4.25 ns to the first register
   * - ``s_axis_tready``, lane ready
     -
     - 4.3 ns
     - 8.333 - 0.286 - 4.3 = 3.75 ns from the register
   * - ``m_axis`` outputs
     -
     - 4.3 ns
     - 3.75 ns from the register
   * - ``m_axis_tready``
     - 3.8 ns
     -
     - 4.25 ns to the first register
   * - APB
     - 10 ns
     - 10 ns
     - 20 - 0.6 - 10 = 9.4 ns

Every ``s_axis`` input goes straight into a register at the port, and every
output of the streams comes straight from a register. The block's inputs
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
side while that domain is in reset, and wait at least 609.5 ns after a STATUS
clear before it relies on a read of STATUS.

.. include:: pin_table.rst

Three-lane level
----------------

The level ``bullhead_rpd_3lane`` of release 3.0 is a hard block of 3,080 x
1,620 um with its long side south, built from the same RTL with three lanes.
Everything above holds for it except the figures below. Its views come from
``make handoff``, which writes them under ``build/bullhead_rpd_3lane/handoff``
with the module name ``bullhead_rpd``, as the five-lane block's are. A chip
that holds both levels must rename one of them.

- Pins: 325 signal pins, with ``s_axis_lane_ready[2:0]``. The streams keep
  the five-lane block's order and offsets from the west end, so the input
  stream's bits line up with the same neighbour. The north pins stand over the
  west column and the ring channels (``doc/pin_table_3lane.rst``).
- Scan: 8 chains of 1,684 to 1,685 flops (run 037). Patterns for the five-lane
  block do not apply.
- ID reads 0x5250_0203.

.. list-table:: Clock insertion delay of the three-lane level (run 037)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ss_100C_1v60
     - 3.920
     - 4.577
     - 0.245
   * - tt_025C_1v80
     - 2.110
     - 2.518
     - 0.186
   * - ff_n40C_1v95
     - 1.387
     - 1.676
     - 0.143

``pclk`` reaches its registers 1.749 to 1.953 ns after its pin at the slow
corner. The port budgets count from the mean arrival at the registers, as for
the five-lane block.
