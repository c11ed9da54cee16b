Run 036: clock tree and routing of the three-lane level
=======================================================

This run gave the three-lane level (``bullhead_rpd_3lane``) its ``clk`` trunk
and took it through the tree, routing, ECO and finishing stages at placement
seeds 1 to 3, each judged with the clock report on the routed layout. The
placement is the level's as committed at 1c48c5c (floorplan of run 034). The
layouts were built by
``make LEVEL=bullhead_rpd_3lane FLOW_SEED=N FLOW_DIR=... flow-finish`` and
``flow-clock-report`` on 8 layout threads; the tree stage ran at commit
1c48c5c and the later stages at 21ecbb2, whose tree stage is the same. Every
figure is at the slow corner unless a row says otherwise. After every change
the five-lane level's default flow, run in a fresh build folder, gave release
2.1's routed DEF byte for byte (SHA-256 cf778a5c...).

The trunk
---------

The method below the trunk is release 2.1's (run 023): the builder grows a tree
under each leaf, gate and the test clock mux, and pads at the branch roots even
out the branches on placement estimates and again on global routes. The trunk
is new where the floorplan is. The H-tree of three levels spans the loader
strip from the west column's east edge to the core's east edge (2,327 um,
slices of 291 um), so a strip leaf is five cells from the pin, as in release
2.1. There is no south band, so there are no band feeds.

The west column takes a branch of its own from the west spine with the same
five cells to its leaves: a column feed beside the west level 1 node, a riser
for each row of the column in the channel east of it, halfway up to its row,
and column leaves at their registers. The rows part at the banks' middles. At
every seed the lowest row (queue, dispatch and input interface) holds
1,448 to 1,454 pins in four leaves of at most 400, and the row of the bank gap
165 to 169 pins in one leaf, which the top row's one to three pins (the upper
bank's write clock among them) join. Its leaf stands about 1,090 um up, 760 um
above the strip's trunk. The column's eight gates and
the test clock mux hang on feeds beside the risers, a cell nearer the pin, as
release 2.1's south band gates do, and ``pclk`` comes down over the column to a
buffer beside the mux.

The risers are sized on placement estimates. Each took ``clkbuf_16`` at every
seed, the largest size, and still left its leaves' inputs 0.16 to 0.33 ns late
(seed 1)::

    column riser clock_column_riser_0 takes clkbuf_16, its leaves' inputs +0.320 ns from the strip leaves'
    column riser clock_column_riser_1 takes clkbuf_16, its leaves' inputs +0.162 ns from the strip leaves'

.. list-table:: Trunk arrivals, routed, seed 1
   :header-rows: 1

   * - Level
     - Cells
     - Output (ns)
     - Cells from the pin
   * - Root, spine
     - 1, 2
     - 0.52, 1.10
     - 1, 2
   * - Lane gate feeds, lane gates
     - 3, 3
     - 1.47 to 1.54, 1.96 to 2.13
     - 3, 4
   * - Level 1, column feed
     - 2, 1
     - 1.54 to 1.55, 1.62
     - 3
   * - Level 2, column risers, column entry feeds, mux feed
     - 4, 2, 2, 1
     - 1.91 to 1.94, 2.12 to 2.27, 2.03 to 2.24, 2.16
     - 4
   * - Strip leaves, entry feeds, column leaves
     - 8, 8, 5
     - 2.17 to 2.26, 2.27 to 2.45, 2.44 to 2.71
     - 5
   * - Inner feeds
     - 7
     - 2.74 to 3.04
     - 6

Attempts
--------

.. list-table:: Routed clock report, slow corner (attempts in order)
   :header-rows: 1

   * - Change
     - Placement
     - Register skew (ns)
     - SRAM spread (ns)
     - What it showed
   * - Trunk as above, one inner feed a lane, the routing stage as in release 2.1
     - a trial placement, seed 1
     - 0.571
     - 0.394
     - the routing stage did not yet pad the column leaves; lane 0's word
       queue gates stand in the channel east of the column, 550 um from its
       other inner gates, no pad was taken on them and they stayed 0.5 ns
       early; the ECO stage's hold cells took setup from +0.221 to -0.022 ns
   * - A feed for each group of inner gates 400 um apart, hold repaired on
       global routes (commit b1f13b4)
     - a later trial placement, seed 1
     - 0.266
     - 0.196
     - routed setup +0.298, hold +0.133 ns
   * - The same (commit 2f002f0)
     - run 035's placements, seeds 1, 2, 3
     - 0.399, 0.316, 0.693
     - 0.349, 0.263, 0.794
     - seed 3: lane 0's far inner feed stood 860 um from the lane tree's first
       cell and took 0.50 ns of slew on its net (limit 0.5 broken by 0.001 ns);
       no pad was taken on lane 0, which ended 0.5 ns early
   * - Inner feeds halfway from the first cell, and a second pass of route pads
       on the routes that the first left (commit 1c48c5c)
     - placements of 1c48c5c, seeds 1, 2, 3
     - 0.360, 0.403, 0.326
     - 0.357, 0.357, 0.332
     - the second pass raised the latest branch in every round
   * - Inner feeds halfway, one pass of route pads (commit 21ecbb2)
     - the same tree stages
     - 0.302, 0.335, 0.233
     - 0.260, 0.224, 0.218
     - kept

The second pass was tried because lane 1's tree ended 0.13 ns past the latest
branch at seed 1 once its route pad was routed. It left every seed worse and
was taken out again. The last two rows share their placements and tree stages,
so they compare the routing stage alone. The placements moved between the third
and fourth rows with the floorplan's last commits (seed 1's worst setup after
the tree repair read +0.455 ns before and +0.092 ns after), so the gain of the
halfway feeds is not measured apart from that.

Seeds
-----

.. list-table:: Routed layouts, the kept flow, against release 2.1 (run 023)
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
     - Seed 3
     - Release 2.1, seeds 1, 2, 3
   * - Routing gate: into the held-back share (over the full count)
     - 85 (16)
     - 22 (1)
     - 49 (9)
     - 51 (9), 44 (10), 41 (8)
   * - Register skew, functional and shift (ns)
     - 0.302, 0.302
     - 0.335, 0.335
     - 0.233, 0.233
     - 0.226, 0.280, 0.411
   * - SRAM clock spread, both modes (ns)
     - 0.260
     - 0.224
     - 0.218
     - 0.212, 0.213, 0.368
   * - Insertion, registers (ns)
     - 4.33 to 4.63
     - 4.13 to 4.46
     - 4.67 to 4.90
     - 4.09 to 4.77
   * - Cells from the pin, registers
     - 9 to 14
     - 9 to 13
     - 10 to 15
     - 10 to 14
   * - Pads, tree stage and routing stage
     - 572, 230
     - 448, 240
     - 868, 246
     - 390, 169 (seed 1)
   * - Worst tree slew, slow, typical, fast (ns)
     - 0.433, 0.265, 0.189
     - 0.435, 0.265, 0.192
     - 0.432, 0.265, 0.190
     - 0.404, 0.420, 0.397 (slow)
   * - Setup, hold, flow's extraction (ns)
     - -0.194, +0.091
     - +0.200, +0.102
     - +0.198, +0.099
     - +0.128, +0.196, +0.165; +0.147, +0.149, +0.140
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The shift mode gives the same register skew and SRAM spread as the functional
mode at every seed, since the test clock mux's ``clk`` branch is evened out
with the others. The typical and fast corners keep register skew within 0.2 ns
at seeds 1 and 3 (0.188 and 0.145 ns at seed 1) and miss it at seed 2's typical
corner. Every tree pin keeps the 0.5 ns slew limit. Release 2.1's sign-off
gives setup +0.411 ns and hold +0.122 ns; the level has not been signed off.

Arrivals by kind of sink (seed 1, routed, late arrivals, ns)::

    clock    kind                                          sinks cells_min cells_max   pads  late_min late_mean  late_max
    clk      column                                         1613     11     12   1613     4.342     4.419     4.555
    clk      column-gated                                    230     11     14    230     4.399     4.467     4.563
    clk      double-gated                                   1197     10     13   1197     4.330     4.464     4.605
    clk      entry-gated                                    7073     11     14   7073     4.371     4.469     4.566
    clk      lane                                           2475      9     10   2475     4.339     4.474     4.629
    clk      mux-branch                                      122     12     12    122     4.527     4.537     4.546
    clk      strip                                           765     12     13    765     4.327     4.374     4.482

Why the skew is missed
----------------------

The kinds' means lie within 0.17 ns of each other, and the spread is between
branches of one kind. Three causes showed:

- The strip leaves drive small trees (about 96 pins each) and end 0.74 to
  1.16 ns before the latest branch on placement estimates, against 0.37 to
  0.59 ns for the column leaves. They take three to five pads each, and every
  round of pads loads the feeds and raises the latest branch, so the tree stage
  placed 572 to 868 pads.
- A lane gate's tree of about 830 sinks is one branch, padded or resized as a
  whole, and it moves between the routing stage's incremental routes and the
  final ones (lane 1's by 0.13 ns in the first seed 1 run). Lane 1's tree holds
  the latest register at seed 1 (4.629 ns) and the latest SRAM pin (4.605 ns),
  and lane 1's SRAM pins are the earliest at seed 2 (4.22 ns).
- The column's risers reach leaves 700 and 825 um away (seed 1), so the column
  leaves' inputs arrive 0.16 to 0.33 ns after the strip leaves' even at
  ``clkbuf_16``.

The miss is listed with these figures. It holds nothing back while setup and
hold pass.

Routing
-------

Detailed routing starts after the routing gate at every seed and ends with no
router violation and no antenna violation. The global router ends with no
overflow (every edge over its reduced capacity still has free tracks)::

    [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 55 tracks; all have free tracks.
    FAIL before detailed routing: edges into the held-back share 85, limit 0
    FAIL before detailed routing: edges over the full track count 16, limit 0
    router violations: 0

The gate's count moves with the last repairs: at seed 1 it read 19 (2) on run
035's placement, and 42 (11) and 85 (16) with two passes and one pass of route
pads on the same later placement, while the first global route after the tree
gave 48 to 53 edges in each of these runs. The
edges lie under the plane memories' south-east corners and at the foot of the
channel east of the column, as in run 035. The level's own routing setting is
hold repair on global routes, after the route pads and setup repair. Without
it, hold fell from +0.100 ns after the tree to +0.004 ns on global routes, and
the ECO stage's hold cells then cost 0.21 ns of setup.

What failed and what is open
----------------------------

- Seed 1's flow setup is -0.194 ns, on ``scan_en`` into lane 1's gate
  (``SCE``), a gating check that only the flow's merged constraints time: the
  functional mode holds ``scan_en`` at 0 and the shift mode gives it 10 ns of
  40. The flow's input delay counts from the mean register arrival (4.46 ns),
  while the lane gate is clocked at 1.34 ns, so the check leaves the
  ``scan_en`` buffer tree 1.95 ns, and it takes 2.15 ns. Release 2.1's worst
  flow path is the same check (+0.128 ns). The fix lies in the flow's
  constraints or the ``scan_en`` tree, outside the clock and routing stages.
- A crossing bound from ``scan_in[0]`` to ``u_apb.pready`` (the head of chain 0)
  reads -1.82 ns in the flow at seed 1, for the same reason (the scan input's
  delay counts from the mean clock arrival); the sign-off modes do not time it.
- Planned fix for the skew: two H-tree levels in the strip (four leaves of
  about 190 pins), so that the strip leaves end with the gated branches and
  take fewer pads, and a root resize in place of a pad on the lane trees. Each
  is to be judged at seeds 1 to 3 against the figures above.
- Not run: sign-off of the level, its clock power, and the SRAM path report.
