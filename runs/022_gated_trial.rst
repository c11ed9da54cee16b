Run 022: the gated design at 8.333 ns
=====================================

Release 2.1's RTL (commit 03ec68d) gives each lane FIFO and word-queue entry its
own clock gate and gates the other banks that run 021's rule names, 159 gates
beside the five lane gates. This run laid it out with release 2.0's floorplan,
scan, spares and flow, and read the power, the slack and the path classes,
with the new classes for the gates' enables (design review, row P3).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Gated RTL
   * - Cells (synthesis)
     - 84,293
     - 62,747
   * - Registers
     - 20,646
     - 20,646
   * - Clock gates
     - 5
     - 164
   * - Estimated spare at 8.333 ns
     - 1.22 ns
     - 1.41 ns

Most of the 21,546 fewer cells are the gated banks' hold multiplexers: the
netlist has 5,628 fewer ``nand2_1``, 4,984 fewer ``o21ai_0`` and 4,731 fewer
``a22o_1`` cells than release 2.0's. The registers keep their
names, and the chains keep their flop count, since the entry select is decoded
from the write pointer.

First layout
------------

The first complete layout (the clock stage still hung every gate like release
2.0's lane gates, see run 023) was judged by the sign-off command's slack and
power checks (``--only slack,power``):

.. list-table:: Power on the workload, typical corner, mW
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 020)
     - First gated layout
   * - Total
     - 349.23
     - 259.43
   * - Clock
     - 62.89
     - 39.48
   * - Sequential
     - 105.98
     - 42.24
   * - Combinational
     - 31.40
     - 28.73
   * - Macro (78 fixed)
     - 148.96
     - 148.98
   * - Internal, switching, leakage
     - 209.01, 62.04, 0.18
     - 139.13, 42.11, 0.18
   * - Setup, hold (ns)
     - +0.500, +0.062
     - +0.281, +0.109

The flops' power fell by 63.7 mW and the clock tree's by 23.4 mW. Summed by
unit (``make power-breakdown`` on this run), the plane FIFOs went from 27.71 to
2.84 mW and the segment FIFOs from 31.46 to 3.02 mW. The 300 mW goal is met by
the gates alone. That layout's tree spread the registers over 0.788 ns, which
run 023 took down.

Worst paths by class
--------------------

The kept layout (commit 3cb7311, placement seed 1) at placement (ideal clocks,
estimated wires), after the tree (propagated clocks, estimated wires) and routed
(the flow's extraction), slow corner:

.. list-table:: Worst setup slack by class, ns
   :header-rows: 1

   * - Class
     - Placed
     - After the tree
     - Routed
     - Release 2.0, routed (run 018)
   * - Stream inputs
     - +0.867
     - +0.352
     - +0.329
     - +0.423
   * - Stream outputs
     - +2.237
     - +1.695
     - +1.925
     - +1.146
   * - Plane writes (``din0``)
     - +6.593
     - +6.405
     - +6.329
     - +6.341
   * - Ring writes (``din0``)
     - +4.458
     - +4.449
     - +4.324
     - +3.969
   * - SRAM read ports (address, enable)
     - +2.446
     - +2.088
     - +1.948
     - not reported
   * - SRAM read data (half cycle)
     - +2.043
     - +2.442
     - +2.459
     - +2.477
   * - Column loop
     - +0.416
     - +0.269
     - +0.402
     - +0.394
   * - Gate enables, lane gates
     - +6.797
     - +3.672
     - +3.318
     - not a class
   * - Gate enables, FIFO entries
     - +2.749
     - +1.355
     - +0.918
     - not a class
   * - Gate enables, other banks
     - +2.062
     - +0.501
     - +0.724
     - not a class

The worst FIFO entry enable runs from ``g_lane[1].u_lane.u_segment_fifo.read_pointer[0]``
through the free count and ``beat_room`` to a plane FIFO entry's gate: the whole
push cone of the lane's own slice, as the review's row P3 says. The class loses
1.4 ns from placement to the tree, about the time of a gate and its small tree,
by which the gate's clock pin comes ahead of the registers that launch its
enable. The other
banks' worst enable is the block counters' gate, reached from the reset
synchronizer, since those gates also open while the reset is asserted.

The flow's own timing of the routed layout ended at -0.022 ns on the column loop
in one attempt of run 023, while the sign-off's extraction has read about
0.17 ns more slack than the flow's on these layouts. Setup repair in the tree,
routing and ECO stages now aims at 0.2 ns, which left +0.128 ns in the flow's
final timing and +0.411 ns at sign-off (``--only slack,power`` on the kept
layout, 261.23 mW).

Not checked here: the sign-off command's other checks on these layouts, which
the release run makes (run 025).
