Run 027: the fixed-depth clock tree of release 2.2
===================================================

The plan for release 2.2 rebuilds the ``clk`` tree below release 2.1's trunk as
a fixed-depth structure: a level cell at the sixth place (the gate, or a level
buffer for each group of ungated registers by place) and cluster buffers at the
seventh, with a lane gate driving two ``clkbuf_16`` beside it and the band entry
gates on a feed on the band feed's output (review rows T1 and T2). Balance was
to come from sizing, with a pad only where sizing falls short. Three attempts
were made, each judged on placement estimates first and the last two routed.
None came near the 0.2 ns skew target or release 2.1's tree, so release 2.1
stays the release. The trial stays in the flow as ``FLOW_CLOCK_TREE=levels``
(``flow/clock_levels.tcl``); the default builds release 2.1's layout, and that
default rebuilt the routed DEF of run 025 byte for byte (SHA-256 cf778a5c...).

Every trial started from release 2.1's placed database of its seed and ran the
tree stage onward on 4 layout threads, so the placement of each seed is release
2.1's (run 023).

Attempt A: clusters at their sinks' middle
------------------------------------------

Level groups of at most 136 flops in 300 um, clusters of at most 32 flops in
120 um with each cluster buffer at its sinks' middle, and all level and cluster
cells sized together by trying each size on every cell at once. On placement
estimates, before sizing, the units (a level cell and its clusters) arrived
from 3.01 to 5.67 ns. Three causes showed in the arrivals:

- The test clock mux (a ``mux2``) drove seven level buffers over the APB
  registers' spread and ended 1.5 ns late. The mux was moved to the fourth
  place with a ``clkbuf_16`` beside it, as a lane gate.
- Cells at the fifth place drove up to 25 level buffers (strip leaves, band
  leaves, lane column buffers) with output slews of 0.53 to 0.84 ns. Level
  groups were widened to 600 um and the band pins grouped into leaves of at
  most 400 pins.
- A plane FIFO entry gate (``sdlclkp_4``) drove eight cluster buffers spread
  over 400 um: 0.94 ns output slew and 1.07 ns of delay.

With the first two fixed the units spanned 3.21 to 4.43 ns after sizing, and
83 to 170 cells changed size in every round without settling.

Attempt B: clusters beside their driver, pads
---------------------------------------------

Each cluster buffer stands beside its gate or level buffer, so that the strong
buffer drives the wire to its sinks and the gate sees only buffer inputs;
clusters of at most 24 flops in 150 um; ``clkbuf_1`` among the sizes; lane
gates and band gate feeds sized with the units below them; a pad at the input
of each unit still more than 0.12 ns early. Sizing reached 3.38 to 4.15 ns on
estimates before pads, and 218 of the 286 units took a pad. Routed (seed 1),
the clock report read a register skew of 1.111 ns (3.44 to 4.55 ns late), an
SRAM spread of 0.654 ns, a worst tree slew of 0.992 ns on 42 nets, and 7 or 8
cells from the pin.

The cause was the sizing itself. Trying one size on every cell at once moves
the loads of their shared nets, and a weak level buffer (``clkbuf_1`` or
``_2``) swings its whole unit by up to 0.3 ns when its clusters change size, so
the sizes chosen in one round no longer fit the next.

Attempt C: sizing by each cell's own delay, in phases
-----------------------------------------------------

A trial size is now judged by its delay from the cell's own input, added to the
input arrival before the trial, so that the siblings' trials cancel out. The
level cells, lane gates, band gate feeds and pads are sized first with the
cluster buffers held at the size that their weight gives; ``clkbuf_1`` is left
to cluster buffers. Pads go at the input of each unit still more than 0.1 ns
early, and the level cells are sized again. The rounds settle: at seed 1 on
estimates (commit 220b206) the 234 units spanned 3.28 to 3.85 ns after sizing
and 3.49 to 3.89 ns after 152 pads, 5% to 95% of them within 3.58 to 3.86 ns,
while the cluster means spanned 3.39 to 4.33 ns. A last phase that sized the
cluster buffers toward their unit's mean moved the level buffers' loads and
pushed units to 4.06 ns, so it is off (``cluster_sizing 0``).

The figures below are those of commit 220b206, run after two fixes that the
first routed runs of attempt C showed: lane gate outputs are marked as clock
nets (at seed 1 setup repair had hung a ``buf_2`` on lane 2's, a ninth cell),
and a light group that no neighbour can take no longer ends the merging of the
lighter ones. Before the fixes the register skew was 1.026, 0.975 and 0.812 ns.

.. list-table:: Routed clock report, slow corner, attempt C (commit 220b206) against release 2.1 (run 023)
   :header-rows: 1

   * - Seed
     - Register skew, func / shift (ns)
     - SRAM spread (ns)
     - Insertion (ns)
     - Cells from the pin
     - Worst tree slew (ns)
     - Pads
     - Routing gate
     - Setup, hold (flow, ns)
   * - 1, attempt C
     - 0.944 / 0.944
     - 0.593
     - 3.06 to 4.32
     - 7 to 8
     - 1.041 (25 nets over 0.5)
     - 152
     - 35, 8
     - +0.445, +0.141
   * - 1, release 2.1
     - 0.226 / 0.226
     - 0.212
     - 4.09 to 4.77
     - 10 to 14
     - 0.404
     - 390 + 169
     - 51, 9
     - +0.128, +0.147
   * - 2, attempt C
     - 0.779 / 0.893
     - 0.492
     - 3.11 to 4.33
     - 7 to 8
     - 0.952 (30 nets)
     - 149
     - 49, 11
     - +0.183, +0.146
   * - 2, release 2.1
     - 0.280
     - 0.213
     - 4.18 to 4.90
     - 10 to 14
     - 0.420
     - not recorded
     - 44, 10
     - +0.196, +0.149
   * - 3, attempt C
     - 0.826 / 0.874
     - 0.567
     - 3.16 to 4.37
     - 7 to 8
     - 1.109 (27 nets)
     - 131
     - 37, 6
     - +0.401, +0.142
   * - 3, release 2.1
     - 0.411
     - 0.368
     - 3.97 to 4.80
     - 9 to 14
     - 0.397
     - not recorded
     - 41, 8
     - +0.165, +0.140

The tree is shallower and ends earlier at every seed (latest arrival 4.32 to
4.37 ns against 4.77 to 4.90), and it has about 3,500 fewer cells (90,424 core
cells at seed 1 against 93,927), but its skew is two to four times release
2.1's and its slew breaks the limit, so it fails the release rule of the plan.
Its clock power was not measured.

Arrivals by kind of sink (seed 1, routed, slow corner, late arrivals, ns):

.. list-table::
   :header-rows: 1

   * - Kind
     - Sinks
     - Cells from the pin
     - Padded sinks
     - Earliest
     - Mean
     - Latest
   * - strip
     - 1,036
     - 8
     - 1,036
     - 3.454
     - 3.680
     - 4.090
   * - entry-gated
     - 11,355
     - 7 to 8
     - 3,095
     - 3.671
     - 3.884
     - 4.107
   * - lane
     - 4,125
     - 7 to 8
     - 3,974
     - 3.536
     - 3.771
     - 3.994
   * - double-gated
     - 1,995
     - 7 to 8
     - 1,922
     - 3.676
     - 3.822
     - 4.007
   * - band
     - 1,771
     - 7 to 8
     - 1,131
     - 3.379
     - 3.831
     - 4.323
   * - band-gated
     - 556
     - 7 to 8
     - 99
     - 3.624
     - 3.855
     - 4.066

The kinds' means lie within 0.21 ns of each other, so the structure balances
on average, as the plan expected. The spread is inside each kind, from one unit
to the next and from one cluster to the next:

- A unit's delay through its level cell and clusters follows the count and
  spread of its registers, which run from 1 to 200 flops and from 5 to 750 um.
  The sizes move a lightly loaded stage by 0.05 to 0.1 ns and a loaded one by
  up to 0.3 ns before the output slew reaches its bound, and a pad adds one
  cell of 0.2 to 0.35 ns, so the early tail stays 0.3 ns early even padded.
- With the cluster buffers beside their driver, a cluster's wire runs from the
  level cell to its sinks, up to 400 um in a 600 um level group. The cluster
  means of one unit differed by up to 0.75 ns on estimates at seed 1, where
  all clusters spanned 3.39 to 4.33 ns, and by more on routes. Spare flops far
  from their level cell took the longest of these wires, and they give the
  worst slews (``spare_035_sdfrtp_1`` at 1.041 ns at seed 1).
- On global routes the units moved from 3.49 to 3.89 ns to 3.56 to 4.04 ns,
  and the routing stage may not add pads.

Review rows
-----------

- T1: every sink is 7 cells from the pin, or 8 behind a pad, at seeds 1 to 3.
  The clock report's new kinds section gives the table for any layout.
- T2: on placement estimates at seed 1 (first run of attempt C) the lane gates drive 0.017 to 0.024 pF
  (their two buffers and 3 to 8 um of wire), with 0.41 to 0.49 ns of delay and
  0.13 to 0.36 ns of output slew. The column buffers drive 0.22 to 0.25 pF,
  over the aim of about 0.2 pF, with a slew of 0.35 to 0.39 ns; the strip
  buffers drive about 0.12 pF.
- T3: the gated path arrives at 3.67 to 4.11 ns routed (entry-gated sinks,
  seed 1), as the review derived, and the whole tree at 3.38 to 4.32 ns late.

What was not tried: clusters part of the way from their driver, cluster groups
bounded by wire as well as by flops, and pads on global routes. The clock power
of the trial and sign-off timing on its layouts were not run, since the tree was
not kept.
