Run 017: the designed clock tree
================================

Release 1.1's tree is a root under the ``clk`` pin, one trunk repeater and a
spine buffer in the middle of the loader strip, with the builder growing
everything below the spine. At 8.333 ns (run 016) it gave 5.31 to 6.18 ns of
insertion at the slow corner, 16 to 17 cells from the pin and 0.311 ns of
register skew, and about 0.3 ns of OCV on every full-cycle path between lanes.
This record gives the trials that led to the committed tree of commit 18e6bef
(specification, section "Clock tree"). Each trial ran the clock stage on a
placed database of the release 2.0 RTL, most of them routed to GDS with the
clock report. Figures are at the slow corner.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Structure
     - Insertion, routed (ns)
     - Register skew, routed (ns)
     - Setup, routed, flow (ns)
     - What it showed
   * - A
     - H-tree of three levels along the strip, gates and the mux on level 1
       nodes, branches evened out by making the first tree cell smaller
     - 3.68 to 4.52 placed
     - 0.84 spread placed
     - +0.013 after hold repair
     - The pins of one builder tree arrive within 0.01 to 0.06 ns, but the
       trees' means differ by 0.45 ns; resizing one cell reaches 0.1 ns at most
   * - B
     - as A, with a pad buffer at the root of each early branch (run 1)
     - 4.26 to 5.12
     - 0.409 func, 0.577 shift
     - +0.128 (sign-off +0.434)
     - Means within 0.2 ns placed; the wires from level 1 to the far gates
       broke the slew limit (0.747 ns at lane 4's gate, sign-off's electrical
       check failed)
   * - C
     - gates moved into the strip
     - 4.38 to 5.24
     - 0.400 func, 0.883 shift
     - -0.252
     - The gated trees grew longer than the leaves' and everything else was
       padded up to them; rejected
   * - D
     - gates at their registers with a feed of their own in the strip, the
       mux on a leaf net
     - not routed
     - not routed
     - not routed
     - The builder took the mux as a sink of the leaf tree, so the mux's
       branch came 1.6 ns late; rejected
   * - E
     - as D, with the mux on a feed of its own at the leaves' level
     - 4.30 to 5.11
     - 0.365
     - +0.377
     - Three nets over the slew limit: the band leaves on the level 2 arms
   * - F
     - as E, with band feeds beside level 2
     - 4.17 to 5.07
     - 0.452
     - +0.108
     - One gate feed over the slew limit (0.513 ns), the middle lane's on the
       east feed
   * - G
     - as F, with a third gate feed in the middle on the west spine; a feed
       with no load removed (commit 23ae65b, signed off in run 019)
     - 4.18 to 5.02
     - 0.405
     - +0.210
     - No clock pin over the limit (0.41 ns at worst); 53 pads; 11 to 13 cells
   * - H
     - as G, with the branches evened out again on global routes: pads, then
       a resized root cell where a pad would overshoot (commit 18e6bef)
     - 4.29 to 5.04
     - 0.253
     - +0.284
     - 3 more pads and 5 resized cells; SRAM spread 0.216 ns, memory skew and
       the typical corner within 0.2 ns; 11 to 14 cells

Trial G's clock report on the routed layout::

    mode   corner   clock   sinks  reg_min  reg_max  mem_min  mem_max reg_skew mem_skew sram_spread transition  limit  slack result
    func   slow     clk     20874    4.177    5.022    4.202    4.961    0.405    0.300       0.316      0.412  0.500  0.088 FAIL
    func   typical  clk     20874    2.299    2.767    2.302    2.710    0.227    0.166       0.166      0.254  0.500  0.246 FAIL

Trial G was evened out on placement estimates only. Measured on the routed
layout, the strip leaves' builder trees of many short nets had come out up to
0.45 ns later than their estimate, while the long runs from the band feeds to
the south band leaves moved by about 0.1 ns, so the band leaves (and with them
the completion banks and the queue) arrived 0.1 to 0.35 ns early::

    branch                  sinks   min    avg    max   (slow corner, routed, ns)
    clock_branch_3_5_net     1745  4.935  4.990  5.018
    clock_band_0_net          332  4.724  4.764  4.785
    clock_band_4_net          216  4.616  4.649  4.663

Trial H measures every branch again on global routes (their estimates follow
the slow extraction rules) and pads or resizes there. Its clock report::

    mode   corner   clock   sinks  reg_min  reg_max  mem_min  mem_max reg_skew mem_skew sram_spread transition  limit  slack result
    func   slow     clk     20874    4.331    5.040    4.289    4.956    0.253    0.179       0.216      0.414  0.500  0.086 FAIL
    func   typical  clk     20874    2.352    2.772    2.323    2.737    0.172    0.140       0.169      0.255  0.500  0.245 pass
    shift  slow     clk     21004    4.331    5.040    4.289    4.956    0.253    0.179       0.216      0.414  0.500  0.086 FAIL

A pad adds about 0.2 ns at the least and a resized cell 0.01 to 0.05 ns, and
branches with no cell to resize keep what is left, so the means still lie 0.14
ns apart on global routes.

Placement seeds
---------------

Trial H's flow at placement seeds 1 to 3, routed to GDS with the clock report.

.. list-table::
   :header-rows: 1

   * - Seed
     - Insertion, routed (ns)
     - Register skew (ns)
     - SRAM spread (ns)
     - Cells from the pin
     - Setup, hold, routed, flow (ns)
     - Gate edges (over the full count)
   * - 1
     - 4.29 to 5.04
     - 0.253
     - 0.216
     - 11 to 14
     - +0.284, +0.154
     - 60 (11)
   * - 2
     - 4.02 to 4.70
     - 0.235
     - 0.206
     - 10 to 12
     - +0.568, +0.157
     - 12 (1)
   * - 3
     - 3.97 to 4.64
     - 0.256
     - 0.217
     - 9 to 12
     - +0.198, +0.161
     - 67 (11)

Release 1.1's floorplan gave 81, 85 and 20 gate edges at seeds 1 to 3 at 105
MHz (run 012). The port registers that joined the west end (finding S6 of the
design review) did not gather edges under the descriptor queue. For trial G the
congestion reports of the three seeds put 1, 0 and 2 edges over the queue (x
under 540 um, y from 60 to 480 um), and the rest in the loader strip (46, 5 and
34), over the gap between the completion banks and elsewhere in the south band
(16, 4 and 16) and at the plane memories' corners in the lane columns (21, 10
and 14). The queue therefore keeps its place. The committed seed stays 1.

What is open
------------

Register skew (0.253 ns) and SRAM clock spread (0.216 ns) at the slow corner
miss the 0.2 ns target by a little, and the insertion delay (4.3 to 5.0 ns) and
the cell count (11 to 14) miss the plan's aim of about 3 ns and 10 cells. Each
stays in the pending list with its figure. Setup and hold pass in every mode and
corner.
