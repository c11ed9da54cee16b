Run 035: placement of the three-lane level at 8.333 ns
======================================================

This run placed the three-lane level on the floorplan of run 034 (commit
dd621fd) at seeds 1 to 3 and judged it by the path classes, the congestion map
and the channel use, against release 2.1 placed by the same scripts at the same
seeds. The netlist is the level's synthesis (run 033). Placement runs with
scan flops, clock gates, 5% derates and 3% setup uncertainty at the slow
corner, with ideal clocks and estimated wires. Each seed then ran the clock and
routing stages as committed at b1f13b4, for the routing gate on global routes
after the tree. The stages took 16 s (global placement), 8 s (repair and
legalization), 93 to 99 s (tree) and 97 to 108 s (routing) at eight threads.

Placed timing
-------------

Every seed meets ``clk`` with no failing endpoint, well within the 5% of the
period that placement may miss by. The worst path at every seed is in a lane's
column decoder (the column loop), whose slack moves with the seed by up to
0.45 ns in both levels and which the floorplan does not reach.

.. list-table:: Placed worst setup slack by class, ns, slow corner
   :header-rows: 1

   * - Class
     - Three lanes, seeds 1, 2, 3
     - Release 2.1, seeds 1, 2, 3
   * - ``clk``, all paths (TNS)
     - +0.459, +0.375, +0.835 (0)
     - +0.286, +0.762, +0.515 (0)
   * - Column loop
     - +0.506, +0.384, +0.835
     - +0.416, +0.800, +0.688
   * - Bank read data (half cycle)
     - +1.880, +2.057, +1.861
     - +2.043, +2.164, +2.527
   * - Bank registers to output registers
     - +4.149, +4.226, +4.419
     - +5.854, +6.079, +6.052
   * - Lane words to completion
     - +0.773, +0.852, +1.163
     - +2.162, +1.944, +1.470
   * - Input bus
     - +1.264, +1.571, +1.502
     - +1.378, +1.456, +1.291
   * - Dispatch to the lanes
     - +2.320, +2.126, +2.969
     - +0.980, +1.372, +1.568
   * - Ring write bus (``din0`` of lane rings)
     - +4.208, +4.127, +4.123
     - +4.458, +4.512, +4.311
   * - Bank writes
     - +6.055, +6.211, +5.999
     - +6.149, +6.085, +6.044
   * - Stream inputs
     - +0.689, +0.816, +0.886
     - +0.867, +1.433, +1.205
   * - Reset paths (``asynchronous``)
     - +1.161, +0.872, +0.867
     - +0.273, +1.524, +1.694

The classes that the floorplan moved are the long ones. The lanes' words now
climb the channel east of the column to the completion logic, up to about
2,500 um for lane 2, and keep +0.77 ns at worst. The upper bank's read data
runs about 1,600 um from its registers in the bank gap to the output registers,
and keeps +4.1 ns. Dispatch sits next to the lanes' strip and gained about
1 ns. The half-cycle bank reads keep +1.86 ns although the upper bank's
registers stand 430 um from its north face (run 034). No class was changed
further here, since none is near the column loop's slack.

Congestion
----------

The count is the routing gate's (gcell edges into the held-back share, with
those over the full track count in brackets). At placement it comes from the
global routes without clock nets; the gate proper is counted by the routing
stage after the tree and its repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Three lanes, seeds 1, 2, 3
     - Release 2.1, seeds 1, 2, 3
   * - Global routes at placement
     - 41 (8), 14 (3), 13 (3)
     - 29 (9), 20 (5), 21 (5)
   * - Routing gate, after the tree
     - 19 (2), 22 (3), 48 (9)
     - 51 (9), 44 (10), 41 (8)
   * - Router violations, antenna violations
     - 0, 0 at each seed
     - 0, 0 (release 2.1)

::

    FAIL before detailed routing: edges into the held-back share 19, limit 0
    FAIL before detailed routing: edges over the full track count 2, limit 0
    router violations: 0

At placement most edges lie just under the plane memories' south-east
corners, where each lane column meets its strip, as in release 2.1, and at the
foot of the channel east of the column under the lower bank (10 at seed 1, 1
and 2 at seeds 2 and 3). The entry under the queue and the ring channels hold
none at any seed. Seed 3's 48 gate edges after the tree lie at the same places.
The gate stays failed, as in release 2.1, and is the level's row to list.

Channel use (design review row D3). The ring channels in the ring row carry 54
to 77 nets on 118 tracks (46% to 65%), against 45 to 79 nets on 121 tracks in
release 2.1, and the channels under the rings 27 to 43 nets on 123 tracks
(release 2.1: 27 to 41). The channel east of the column carries 188 to 212 nets
on 310 tracks in the plane row, and the entry 149 to 152 on 182 (release 2.1:
131 to 143).

Routed timing, flow estimate
----------------------------

Before detailed routing the flow's estimate gives ``clk`` setup +0.117,
+0.193 and +0.117 ns and hold +0.099, +0.099 and +0.101 ns at seeds 1 to 3. The
reset paths fall to +0.348, +0.259 and -0.015 ns (release 2.1 at seed 1:
+1.356 ns). The reset synchronizer of ``clk`` stands in the west column's
north-east corner, pulled towards the ``rst_n`` pin over ring channel 1, and
its tree runs about 3.6 mm to lane 2's far corner. Held to lane 0's column
instead, nearer the middle of that tree, it gained at seeds 1 and 3 at
placement (+2.220 and +1.622 ns) and lost at seed 2 (-0.237 ns, a chain of 25
repair buffers), so it was not kept.

Picture
-------

``doc/images/placed_3lane.png`` shows seed 1 as placed, drawn by
``scripts/layout_picture.py``. The shared memories form the west column, with
the completion logic in the dispatch row over the queue and the APB registers
and crossings in the bank gap. Each lane's loaders and word queue fill the
strip under its plane memory, and the rest of the lane the column east of it.
The strip's south-east corner and the strip under lane 2's plane memory are
about half empty.

Early sign-off
--------------

The sign-off command's early run judged the placed DEF of seed 1 (commit
dd621fd's flow, copied out before the clock stage ran on it):

::

    signoff run signoff/bullhead_rpd_3lane.toml -j 4 --early build/bullhead_rpd_3lane/early035/placed.def

    PASS  lock         3 of 3 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 46 s
    PASS  constrained  19 of 19 items passed, 46 s
    PASS  sdc          21 of 21 items passed, 47 s
    PASS  placement    2 of 2 items passed, 59 s
            note: only taps were judged, by the rows and by the 55269 of 55269 cells that lie on one
    figures: timed_endpoints=70489 exceptions=11 excepted_endpoints=242 max_delays_ns=8.333
    SIGNOFF PARTIAL bullhead_rpd_3lane (not signed off): 5 passed

CI runs the same check on the level's placed DEF (``make
LEVEL=bullhead_rpd_3lane early``).

Not checked here
----------------

The whole sign-off command, the ECO and finish stages, the clock report (skew and
SRAM spread, design review row D1) and hold at the fast corner after routing
were not run or read here. The routed timing above is the flow's own estimate
before detailed routing. The 150 um reach of the ``pclk`` spare flops found no
spare group near the ``pclk`` reset synchronizer at seeds 1 and 3 and one or
none near the ``clk`` one, because both stand at the edge of the channel east of
the column, which holds no group (release 2.1: four to six).
