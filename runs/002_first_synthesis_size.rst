Run 002: first full-size synthesis and the choice of LANES
===========================================================

The whole design was synthesized at ``LANES = 5`` with the yield-approved cell
list, the slow-corner Liberty, the SRAMs' typical Liberty and the layout
constraints (``make synth``, 4 threads, 15 s, 575 MB).

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim 100% of the period
     - Aim 80% of the period
   * - Cells, SRAMs included
     - 76,355
     - 79,192
   * - Registers
     - 19,495
     - 19,495
   * - Standard-cell area
     - 0.775 mm2
     - 0.788 mm2
   * - Worst slack before layout, ideal clocks
     - -1.79 ns
     - +0.03 ns

With a 100% aim synthesis sized cells to just meet its own layout estimate, and
the static timing of the netlist then missed by 1.79 ns on the SigProp window
(``u_forward_reader.remaining[11]`` to ``u_column_decoder.window_count[5]``, 28
gates). With an 80% aim the same RTL meets with 0.03 ns to spare before layout,
for 2,837 more cells (3.7%) and 1.6% more cell area. The 80% aim is kept, as run
001 had suggested.

Size. A lane is about 13,300 cells (12,028 in a lane synthesized alone) and the
shared logic about 11,500. The count for each legal value of LANES follows.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (estimate, 80% aim)
     - Distance from 82,000
   * - 4
     - about 65,900
     - 16,100
   * - 5
     - 79,192 (measured)
     - 2,808
   * - 6
     - about 92,500
     - 10,500

Five lanes come nearest to the planned 82,000 instances, and six lanes do not fit
under the 7 mm2 cap in the planned floorplan, so ``LANES`` stays at 5.

The two FIFOs of each lane are about 48% of its cells (8 beats of 128 bits for each
kind). The standard cells of five lanes (about 0.63 mm2) already exceed the 0.6 mm2
at which 56% utilization fits under the 7 mm2 cap, so the cap will set the outline
at RTL freeze, as review finding R11 foresaw.
