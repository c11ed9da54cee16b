Bullhead-RPD integration notes
==============================

Bullhead-RPD is one hard block of 3,740 x 1,870 um with its long side
south. It abuts the cleanup decoder array, which drives its input stream, and
the coefficient merge block, which takes its output stream. These notes give
what you need to place it on the chip. The ports, registers and reset behaviour
are given in the interface document.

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

Test mode
---------

Drive ``test_mode`` from a static test control and change it only while both
resets are asserted. In functional use ``test_mode`` and ``scan_en`` are 0.
``scan_en`` may be 1 only while ``test_mode`` is 1. There are 8 scan chains, on
``scan_in[7:0]`` and ``scan_out[7:0]`` at the north edge, clocked by ``clk``.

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

Signals inside the block use met1 to met4. The power grid uses met4 straps
running north to south and met5 straps running east to west, so do not route
chip signals over the block. The met5 straps are the block's supply pins over
their whole length (67 of VDD and 68 of VSS, 3.2 um wide at a 27.2 um pitch,
from x = 10.12 to 3,729.68 um). Feed every strap at both its west and its east
end. The static drop inside the block is held within 3% per rail with each
macro taken at 6 mW and the straps fed at their ends only. The chip's own drop
adds to this, so share out the chip's limit with that in mind.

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
