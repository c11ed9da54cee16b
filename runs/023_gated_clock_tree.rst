Run 023: the clock tree derived again for 164 gates
====================================================

Release 2.1's RTL (commit 03ec68d) adds 159 clock gates to the five lane gates:
104 on ``clk`` (the plane and segment FIFO entries, the input stages' spare
entries and the other banks of run 021 on ``clk``) and 55 behind the lane gates
(word queue entries, segment records, reader words, ``s_stage``). Release 2.0's
tree hung every gate on a feed of its own from the strip, which for 159 more
gates would have put 159 more ``clkbuf_16`` cells on the trunk, and padded every
other branch up to the latest gate. This run derived where each kind of gate
hangs, judged at placement seed 1 with the clock report on the routed layout,
then at seeds 2 and 3.

Where the time goes
-------------------

Arrivals at the slow corner on placement estimates, before any pad (seed 1):

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ns)
   * - Root output, spine output
     - 0.51, 1.13
   * - Level 1, level 2, leaf outputs
     - 1.72, 2.21, 2.53
   * - Leaf registers (builder's root cell and two levels)
     - 3.6 to 4.0
   * - Entry gate of 129 or 134 registers on a feed beside its leaf
     - 3.8 to 4.4
   * - Lane gate on a feed beside level 1, then a tap buffer and the builder's
       tree of about 570 registers over the lane column (first attempt)
     - 4.3 to 4.6
   * - South band leaves (builder's root cell and four or five levels)
     - 4.0 to 4.5

The builder puts a root cell and two to five levels under every net it is
given, about 0.35 ns each, so a gate of 34 registers and its tree take about
0.8 ns and a gate of 130 registers about 1.1 to 1.5 ns.

Attempts
--------

.. list-table:: Routed clock report, slow corner, seed 1 (attempts in order)
   :header-rows: 1

   * - Attempt
     - Register skew (ns)
     - Insertion (ns)
     - Worst tree slew (ns)
     - What it showed
   * - Lane gate on its release 2.0 feed with a tap buffer, gates behind it lifted to its tree's first cell, pads tried one branch at a time
     - not routed
     - 4.30 to 4.73 at placement
     - not measured
     - the tap put the lane trees 0.6 ns behind the leaves; the clock stage took 9.5 minutes for 434 pads
   * - No tap, lane gate feeds on the spine, pads tried on all early branches at once
     - 0.788
     - 3.82 to 5.01
     - 0.919
     - padding a lane gate moved the gates behind it too, so the latest branch rose 0.15 ns a round; the lane trees ended 0.5 ns early
   * - Inner branches padded after the outer ones, an outer branch padded only as far as its inner branches allow, a pad taken out where its branch ends late
     - 0.315
     - 4.27 to 5.03
     - 0.919
     - one entry feed for each level 2 node drove wires down into the south band
   * - Gates behind a lane gate on a feed of their own at the lane tree's first cell, the lane branch below that cell, ``clkbuf_16`` among the pad sizes
     - 0.335
     - 4.17 to 4.99
     - 0.674
     - an entry feed for each level 2 node drove 2.5 mm of wire
   * - Entry feeds beside the leaves, band entry feeds of their own, pad slew bound 0.4 ns
     - 0.329
     - 4.20 to 4.97
     - 0.567
     - the spine's wire to the outer lanes' gate feeds
   * - Outer lanes' gate feeds at the level 1 nodes' places (commit 3cb7311)
     - 0.226
     - 4.09 to 4.77
     - 0.404
     - kept

Hanging south band gates on the band feeds instead slowed the band leaves by
0.26 ns and raised every branch with them, and was dropped before routing.

The kept tree
-------------

* An entry gate on ``clk`` hangs on a feed beside its leaf, on the leaf's input,
  or on a band entry feed beside the level 2 node if it is in the south band.
* A lane gate's feed hangs on the spine, a level higher than in release 2.0,
  placed under the gate or at the level 1 node's place for the outer lanes.
* The gates behind a lane gate are lifted after the builder to a feed
  (``clock_inner_feed_N``) on the output of the lane tree's first cell.
* The mux feed hangs on a level 1 output.
* Pads and root resizing try each size on every early branch at once and take
  back what overshoots, which took the clock stage from 9.5 to 3.4 minutes.
* Setup repair in the tree, routing and ECO stages aims at 0.2 ns, so that the
  sign-off keeps the 0.25 ns goal; without it the flow's final slack was
  -0.022 ns on the column loop.

Seeds
-----

.. list-table:: Routed clock report, slow corner, the kept tree
   :header-rows: 1

   * - Seed
     - Register skew (ns)
     - SRAM spread (ns)
     - Insertion (ns)
     - Cells from the pin
     - Worst tree slew (ns)
     - Routing gate (into held-back share, over full)
   * - 1
     - 0.226
     - 0.212
     - 4.09 to 4.77
     - 10 to 14
     - 0.404
     - 51, 9
   * - 2
     - 0.280
     - 0.213
     - 4.18 to 4.90
     - 10 to 14
     - 0.420
     - 44, 10
   * - 3
     - 0.411
     - 0.368
     - 3.97 to 4.80
     - 9 to 14
     - 0.397
     - 41, 8
   * - Release 2.0, seed 1 (run 020)
     - 0.253
     - 0.216
     - 4.29 to 5.04
     - 11 to 14
     - not over the limit
     - 60, 11

The 0.2 ns skew target is still missed at every seed. At seed 1, the release's
seed, the skew and the SRAM spread are below release 2.0's, and the clock report
passes on its listed rows only. Seeds 2 and 3 spread the registers wider (0.280
and 0.411 ns; release 2.0's tree gave 0.235 and 0.256 ns at those seeds, run
019), and each has one SRAM clock pin more than 0.2 ns from its registers, a row
that seed 1 and the pending list do not have (the even bank's ``clk0`` by
0.238 ns at seed 2, lane 4's ring ``clk1`` by 0.229 ns at seed 3). At seed 3 the
earliest registers are lane 4's: its lane tree spreads from 3.98 to 4.57 ns and
the gates behind it start at 3.97 to 4.04 ns, while the latest registers arrive
at 4.80 ns. Why the pads left that lane early was not looked into. Setup and hold pass at all three seeds on the flow's
extraction (+0.128, +0.196 and +0.165 ns; hold +0.147, +0.149 and +0.140 ns).
