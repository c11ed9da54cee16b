Run 001: column decoder alone at the slow corner
=================================================

The column decoder carries the loop that bounds the clock, so it was synthesized
and timed alone at ss_100C_1v60 before the rest of the lane was written (review
finding R13). A wrapper registered every input and output of the decoder, so each
reported path runs from register to register. Synthesis used the yield-approved
cell list, the slow-corner Liberty and the technology LEF for its wire estimate.
Static timing used a 9.523 ns clock, 0.286 ns setup uncertainty (3%) and derates of
0.95 early and 1.05 late. A quick placement at 40% utilization with
``estimate_parasitics -placement``, ``repair_design`` and ``repair_timing`` then
gave the placed figures. The tools' command lines are in tools/README.rst.

Six versions of the RTL were tried. Slack is in ns at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Version
     - Change
     - Cells
     - Netlist slack
     - Placed, no repair
     - Placed and repaired
   * - v1
     - sign skip applied at the start of the next cycle, rank adders in the sign stage
     - 2,394
     - +0.710
     - -0.501
     - +0.023
   * - v2
     - cheap window check, count update split early and late
     - 2,414
     - +1.118
     - -0.479
     - +0.012
   * - v3
     - sign skip moved to the group's last cycle
     - 2,855
     - +1.229
     - -0.960
     - -0.067
   * - v4
     - one-hot total built through the four samples, one AND-OR select of nine shifts
     - 2,584
     - +0.658
     - -1.892
     - -0.040
   * - v5
     - left column's new bits folded into registered candidate terms
     - 2,642
     - +0.683
     - -0.910
     - +0.006
   * - v6
     - insertion into the word queue gated by take
     - 2,600
     - +1.154
     - -0.815
     - +0.015
   * - v6, built for 7.0 ns
     - same RTL, timed at 9.523 ns
     - 2,767
     - +3.342
     - +1.523
     - +1.523

Synthesis sizes cells down until its own layout estimate just meets the target
(0.11 ns to spare at 9.523 ns for v6), so slack at the real target stays near zero
whatever the RTL does. The builds for tighter targets are therefore the measure of
the RTL. v5 built for 8.5, 8.0, 7.5, 7.0 and 6.5 ns gave placed and repaired slack of
+0.12, +0.47, +0.86, +1.78 and +1.87 ns at 2,660 to 2,849 cells.

The loop alone in the 9.523 ns build runs from ``d_candidate[0]`` to ``window[3]``
through 14 gates, with an arrival of 7.245 ns against a required time of 8.939 ns
(slack +1.694 ns). The worst stages are an ``a21o_2`` with fanout 24 and an ``or4_1``
that takes 1.2 ns.

::

     24    0.576    5.215 v _3328_/X (sky130_fd_sc_hd__a21o_2)
      1    1.200    6.911 v _3740_/X (sky130_fd_sc_hd__or4_1)
                   7.245   data arrival time
                   8.939   data required time
                   1.694   slack (MET)

Decision: v6 is kept. The loop closes with margin at the slow corner, and the
whole design is synthesized for a clock tighter than 9.523 ns so that placement,
scan and the clock tree do not consume that margin.

Not run here: hold, scan, the clock tree and routed parasitics. These figures rest
on the slow-corner Liberty of the standard cells only, since the decoder holds no
macro.
