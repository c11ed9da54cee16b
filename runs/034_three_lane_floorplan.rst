Run 034: the floorplan of the three-lane level
==============================================

Release 2.1's floorplan does not fit the three-lane outline, so the level puts
the queue and both completion banks in a column at the west end and brings the
loader strip down to the south edge, with three lane slices of release 2.1's
shape east of the column. This run derived the outline from the trial netlist,
laid out the arrangement with the five-lane level's scripts and the level's own
settings, and then changed it where the congestion map and the path classes
pointed. Every trial places the trial netlist of run 033 (the same content as
the level's synthesis) at eight threads and runs global routing on the placed
design:

::

    make LEVEL=bullhead_rpd_3lane FLOW_SEED=N FLOW_DIR=... flow-congestion
    make LEVEL=bullhead_rpd_3lane FLOW_DIR=... flow-classes CLASS_STAGE=5_detail

The gate figure is the count of gcell edges into the router's held-back share
on these global routes, with those over the full track count in brackets, as
the routing gate counts them. Clock nets are not routed at this stage, so the
figures are lower than the gate's after the tree. Release 2.1 gives 29 (9), 20
(5) and 21 (5) at seeds 1 to 3 by the same count. Slack is the placed worst
setup slack of ``clk`` at the slow corner with ideal clocks.

Outline
-------

Utilization counts standard cells, taps, spares and macros over the core, as
the floorplan stage's ``report_design_area`` does. The trial netlist has
454,555 um2 of standard cells and 2,223,222 um2 of macros. At the floorplan
the level adds 43,460 um2 of taps and 132 spare groups of 15,855 um2, and both
grow with the core at about 2.2% of the area it adds. 56% then needs a core of
4.889 mm2, which at an aspect of 1.9 is a die of 3,081.6 x 1,621.9 um.

::

    Design area 2737095 um^2 56% utilization.
    flow: die 3080.0 x 1620.0 um, core 3059.46 x 1596.64 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Measured (this run)
   * - Standard cells and taps at the floorplan
     - about 0.74 mm2
     - 0.498 mm2, and 0.016 mm2 of spares
   * - Cells, taps, spares and macros
     - about 2.96 mm2
     - 2.737 mm2
   * - Die for 56% at an aspect of 1.9
     - about 3,190 x 1,678 um (5.35 mm2)
     - 3,080 x 1,620 um (4.990 mm2, aspect 1.901)
   * - Utilization at the floorplan
     - 56%
     - 56.03% (core 4.885 mm2)

The west column stacks the queue 62 um up (397.5 um), dispatch (120 um), the
lower bank (416.5 um), the gap (120 um), the upper bank (416.5 um) and the
north channel (42 um), 1,575 um in a core 1,596.6 um tall. That leaves 22 um
to raise the queue, where the plan counted about 80 um at its larger outline
(design review row D2). The entry under the queue showed no congested edge at
seeds 1 to 3 with the queue at release 2.1's height (see below), so 56% stands.
The spare 22 um widen the dispatch row to 142.4 um.

Floorplan as built
------------------

.. list-table:: Macros (um, core from 10.12, 10.88 to 3,069.58, 1,607.52)
   :header-rows: 1

   * - Macro
     - Orientation
     - Box
   * - Queue
     - R0
     - 59.80, 72.70 to 539.58, 470.20
   * - Lower bank (even words)
     - MX
     - 59.80, 612.56 to 742.90, 1,029.10
   * - Upper bank (odd words)
     - R0
     - 59.80, 1,150.76 to 742.90, 1,567.30
   * - Lane 0 plane memory, ring
     - R0, MX
     - 872.62, 662.40 to 1,327.92, 1,108.86; 872.62, 1,150.76 to 1,555.72, 1,567.30
   * - Lane 1 plane memory, ring
     - R0, MX
     - 1,604.94, 662.40 to 2,060.24, 1,108.86; 1,604.94, 1,150.76 to 2,288.04, 1,567.30
   * - Lane 2 plane memory, ring
     - R0, MX
     - 2,337.26, 662.40 to 2,792.56, 1,108.86; 2,337.26, 1,150.76 to 3,020.36, 1,567.30

The upper bank stands level with the rings, so the north channel runs the
whole width. The slices are 732.2 um wide with ring channels of 49.2 um, and
the strip under the plane memories is 651.5 um tall. During global placement
the shared logic is held to the column, the output interface to a box over the
``m_axis`` pins (to 40 um east of the last pin, 120 um high), each lane's
loaders, FIFOs and word queue to the strip under its slice, and the rest of the
lane to the column east of its plane memory.

Channels
--------

Widths follow from the nets that cross each channel, as in the specification's
Channels table. The measured figure is the count of nets whose global routes
cross the channel, from the congestion script, at seeds 1, 2 and 3. Tracks are
met1 to met4 less the held-back share.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Tracks
     - Nets by design
     - Measured
   * - Entry under the queue, across its east edge
     - 61.8
     - 182
     - about 106 input bits, the queue's port 0 bus (37) and four read address bits
     - 152, 151, 149 (release 2.1: 140, 143, 131)
   * - East of the column, plane row
     - 129.7
     - 310
     - lanes' words (105), upper bank's read data (32), lane 0's ring port 0 (48)
     - 188, 212, 208
   * - East of the column, ring row
     - 129.7
     - 310
     - lane 0's ring port 0 and the pins over it
     - 62, 59, 65
   * - Ring channels 1 and 2, ring row
     - 49.2
     - 118
     - ring port 0 (48), the western ring's port 1 address and select (6), pins
     - 61, 62, 54 and 76, 69, 77
   * - East of lane 2's ring
     - 49.2
     - 118
     - lane 2's port 1 address and select (6), one scan pair
     - 9, 17, 10
   * - West of the banks
     - 49.7
     - 119
     - each bank's write address and controls (10), part of the APB bus
     - 47, 48, 45 and 60, 60, 61
   * - North channel, under rings
     - 40.2, 41.9
     - 118, 123
     - as in release 2.1
     - up to 25 and 43

With 120 um the channel east of the column was 72% full at every seed and held
14 of the 53 edges at seed 1. At 130 um it is 61% to 68% full, about as full as
the busiest ring channel (65%), and the edges fell at every seed (table below).

Pins
----

The stream pins keep release 2.1's order and offsets: ``s_axis_tdata[0]`` at
49.91 um and ``m_axis_tdata[0]`` at 812.13 um, with the gap between the
streams grown by two pitches for the two ``s_axis_lane_ready`` pins fewer. The
north pins stand in five groups: the APB bus, ``pclk`` and scan pair 0 over the
column (318.6 to 434.5 um), pair 1 over the channel east of it, ``clk``,
``rst_n``, ``test_mode``, ``scan_en`` and pairs 2 to 4 over ring channel 1,
pairs 5 and 6 over ring channel 2, and pair 7 east of lane 2's ring. Each scan
pair stands over the channel nearest the north ends of its chain; the chains'
strips split the scan flops at about 695, 1,158, 1,416, 1,753, 2,076, 2,359 and
2,622 um. ``doc/pin_table_3lane.rst`` lists every pin.

Trials
------

Rows 2 to 15 change the row named in them. Gate figures and slack are at
seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Gate at placement
     - Placed slack (ns)
   * - 1
     - the plan: read ports facing the gap, lane word queues in the lane
       column, density 0.48 (seed 1 only)
     - 2,413 (not counted)
     - +0.961
   * - 2
     - 1 with the word queues in the strip
     - 102 (28), 55 (9), 67 (11)
     - +0.374, +0.581, +0.496
   * - 3
     - 2 with the write ports facing the gap
     - 89 (24), 87 (18), 81 (20)
     - +0.915, +1.021, +0.669
   * - 4
     - 2 with the foot of the channel east of the column kept clear
     - 68 (18), 67 (25), 39 (9)
     - +0.628, +0.670, +0.728
   * - 5
     - 4 at density 0.40
     - 39 (7), 61 (14), 48 (13)
     - +0.975, +0.526, +0.867
   * - 6
     - 4 at density 0.35
     - 31 (9), 43 (8), 33 (6)
     - +0.710, +0.067, +0.570
   * - 7
     - 4 at density 0.56 (seeds 1, 2)
     - 108 (34), 101 (23)
     - +0.996, +0.637
   * - 8
     - 5 with the write ports facing the gap
     - 30 (5), 51 (11), 32 (5)
     - +0.908, +0.818, +0.582
   * - 9
     - 8 at density 0.35
     - 70 (21), 89 (16), 78 (25)
     - +0.803, +0.521, +0.745
   * - 10
     - 8 at density 0.44
     - 38 (7), 38 (10), 68 (17)
     - +0.895, +0.670, +0.606
   * - 11
     - 8 with the north channel open over the upper bank
     - 69 (17) at seed 1; seeds 2, 3 stopped at stitching
     - +0.432
   * - 12
     - 8 with the queue 20 um higher (82.5 um)
     - 33 (8), 42 (9), 94 (31)
     - +0.524, +0.657, +0.518
   * - 13
     - 8 with the channel east of the column at 140 um
     - 37 (6), 38 (5), 17 (4)
     - +0.327, +0.672, +0.460
   * - 14
     - 8 with the APB pins over the column and the scan pairs by chain strip
     - 53 (9), 19 (7), 22 (6)
     - +0.935, +0.745, +0.706
   * - 15
     - 8 with the APB pins over the channel east of the column
     - 89 (22), 99 (24), 112 (19)
     - +0.686, +0.703, +0.621
   * - 16
     - 14 with the channel east of the column at 130 um (committed)
     - 41 (8), 14 (3), 13 (3)
     - +0.459, +0.375, +0.835

What the trials showed
----------------------

The lanes' words. With the completion logic in the column at the height of the
plane-to-ring channels, each lane's 35 word nets took the shortest way, west
through those channels, and lane 0's channel carried all three lanes' words:
2,413 edges at seed 1, most of them at y 1,100 um. The word queue is the last
lane logic before the completion buffer, so it now stands in the strip with
the loaders, and the words run west along the strip and up the channel east of
the column (row 2).

The foot of the channel east of the column. Lane 0's word queue and the
completion logic packed the corner under the lower bank where the words turn
into the dispatch row and the banks' read data turns east, 55% to 78% full in
25 um bins. Keeping the foot of the channel clear down to the lower bank and a
density of 0.40 spread them (rows 4, 5 and 8). At 0.35 the completion logic
spread over both sides of the lower bank and its own paths fell to +0.067 ns at
seed 2 (row 6), and 0.44 left more edges than 0.40 at two seeds of three.

The banks. With the read ports facing the gap (the plan), the completion logic
still gathered in the dispatch row, where the words and the output registers
pull it, and its read data and read control came from both ends of the lower
bank. With the write ports facing the gap, the lower bank reads into the
dispatch row beside that logic, and seven of each bank's nine read address
bits sit at its port 0 end, facing the gap. At seeds 1 to 3 that gave fewer
edges (row 8 against row 5) and more slack on the bank reads (+1.78 to +2.03
against +1.44 to +1.71 ns) and the bank writes, so the level takes it. The
upper bank's read data leaves its north face, and its registers stand under it
in the gap, 430 um from the pins, since the north channel stays free of logic:
opened there (row 11), it drew the APB logic under the pins, out of reach of
every spare group.

The queue. The entry under the queue carries 149 to 152 nets on 182 tracks
(release 2.1: 131 to 143). With the queue at 62 um it held at most five edges in
any trial at a density of 0.48 or below (release 2.1: 2, 1 and 0), and none at
seeds 1 to 3 in the committed floorplan. Raised to 82.5 um (row 12) it gained
nothing, and seed 3 got worse, so the queue keeps release 2.1's height and the
review's 80 um are not needed.

Pins. The APB bus over the channel east of the column (row 15) doubled the
edges, since it then shares that channel with the words. Over the column it
comes down both side channels of the upper bank to its logic in the gap.

Seeds. As in release 2.1 (run 012), the seed moves the count by a factor of two
or three, and no change here moved all three seeds the same way except the
word queues, the foot of the channel and the 130 um channel.

Not checked here
----------------

The trials ran on the trial netlist, which is byte for byte the level's
synthesis, and were judged at placement only: the clock tree, routing and the
sign-off command are in run 035 or not run. The five-lane level's placed DEF
was compared with release 2.1's after each change to a shared script and stayed
equal byte for byte.
