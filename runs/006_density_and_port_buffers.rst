Run 006: placement density and port buffers
===========================================

Run 005 found that the placement density decides the overflow that global
routing leaves after the clock tree. The density was lowered from 0.55 to 0.48,
and stage 5 now marks each port's only buffer dont_touch before setup repair,
which had removed some of them (sign-off asks for a buffer at every port that
switches); 177 were kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over, first pass
     - Edges over, before detailed routing
     - Placed clk WNS
   * - 005
     - density 0.55
     - 395
     - 430
     - +1.453 ns
   * - 1
     - density 0.48, port buffers kept
     - 9
     - 21
     - +1.609 ns
   * - 2
     - and a clear band under each plane memory, a 50 um strip west of the
       queue set 40 um higher
     - 18
     - 34
     - +1.539 ns
   * - 3
     - and the strip at its old height
     - 45
     - 46
     - +1.687 ns
   * - 4
     - the band alone
     - 31
     - 41
     - +1.689 ns
   * - 7, 8, 9
     - run 1's settings, repeated
     - 20
     - 24
     - +1.477 ns

None of the floorplan changes helped, so they were taken out. Relaxed margins on
met1 and met3 and more router passes did not help either. Runs 7, 8 and 9 gave
exactly 20 and 24 edges, so the result repeats on identical inputs. Each edge is
one track over (two or three at one spot), at the top of lane 1's loader strip by
plane memory 1's south-west corner, at the descriptor queue's north-west corner,
and now and then in ring channel 1. At the queue, the read-data registers of the
queue and the completion buffer sit west of it, and their repair buffers land in
the blocked strip above it, so their wires run across the corner.

The committed flow stops before detailed routing while any edge is over. A copy
of stage 7 with the stop raised routed and finished the design to show what lies
beyond; these figures come from that scratch layout, not from the committed flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router DRC after detailed routing and after fill
     - 0 and 0
   * - Antenna violations
     - 0
   * - Setup at ss_100C_1v60, extracted (clk, pclk, reset pins)
     - +0.576, +1.942, +2.038 ns
   * - Hold at ff_n40C_1v95, extracted (clk, pclk, reset pins)
     - +0.074, +0.194, +0.124 ns
   * - clk insertion, slow corner
     - 4.241 to 4.919 ns
   * - Instances
     - 108,294 core, 45,731 taps, 13 macros, 61 diodes, 236,124 fill
   * - Master check on the DEF and the GDS
     - pass

The sign-off command's slack, electrical, clocks, routing and antenna checks on
that scratch layout found no failing item (setup +0.802 ns, hold +0.052 ns, wire
length 5.38 m). These rest on the SRAMs' typical-only views and are estimates.

Open: the last 20 to 24 edges. A fix needs floorplan room at the queue's
north-west corner and at plane memory 1's south-west corner rather than
blockages.
