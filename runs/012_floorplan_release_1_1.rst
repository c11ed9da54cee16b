Run 012: the floorplan of release 1.1
=====================================

Release 1.0 placed the completion banks and the queue at the east end of the
south band, 1,100 um from the ``m_axis`` pins, wrapped each lane's logic round
two corners of its plane memory, and had no spare cells. This run laid out the
floorplan section of the specification as revised for release 1.1 and reviewed
before any layout run (design review rows F1 to F4 and V1 to V9), and then
changed it where the congestion map, the worst paths and the clock arrivals
pointed. Every trial starts from the synthesis of commit 32222b5 (the RTL is
unchanged since release 1.0) and runs the whole flow to the GDS and the clock
report at eight threads. The gate figure is the count of gcell edges into the
router's held-back share before detailed routing, with those over the full
track count in brackets. Skew and spread are the clock report's figures for
``clk`` at the slow corner in the functional mode (the shift mode is given
where it differs). Setup and hold are the flow's own extraction of ``clk`` at
the slow and fast corners.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the row above it (or as named)
     - Gate
     - Register skew (ns)
     - SRAM spread (ns)
     - Setup, hold (ns)
   * - T1
     - the reviewed floorplan: both banks mirrored, 60 um apart with the gap
       kept free, raised 70 um; plane memory top edge on a grid line; trunk
       spine under the pin
     - 94 (9)
     - 0.344 (shift 0.365)
     - 0.301
     - +0.674, +0.077
   * - T2
     - south band to 570 um, plane memory bottom edge on a grid line
     - 183 (19)
     - 0.295
     - 0.237
     - +0.556, +0.079
   * - T3
     - south band back to 545 um, banks 50 um up, spine in the middle of the
       die
     - 110 (15)
     - 0.223
     - 0.205
     - +0.852, +0.057
   * - T4
     - even bank turned (R180), 120 um gap open for the completion logic
     - 23 (2)
     - 0.317
     - 0.245
     - +0.843, +0.063
   * - T5
     - spare cells, shifted off macros by up to 60 um; queue 100 um up
     - 160 (19)
     - 0.345
     - 0.249
     - +0.866, +0.053
   * - T6
     - T5 with the spares 20 um clear of macros and not shifted, queue 60 um
       up; seeds 1, 2, 3
     - 52 (12), 93 (13), 24 (1)
     - 0.227, 0.383, 0.340
     - 0.249, 0.335, 0.178
     - +1.088, +0.606, +0.469; hold +0.038 to +0.073
   * - T7
     - T6 with the spares shifted up to 60 um; seeds 1, 2, 3
     - 81 (13), 85 (10), 20 (3)
     - 0.281 (0.283), 0.254, 0.211 (0.231)
     - 0.276, 0.192, 0.202
     - +0.681, +0.735, +0.931; hold +0.012 to +0.057
   * - T8
     - T6 with the spine under the pin
     - 72 (8)
     - 0.218
     - 0.289
     - +0.926, +0.039
   * - T9
     - T6 with the builder's slew aim at 0.25 ns
     - 72 (8)
     - 0.378
     - 0.420
     - +1.005, +0.069
   * - T10
     - T1 with the router's own repair of the routed tree in the ECO stage
     - 94 (9)
     - 0.341 (0.348 before it)
     - 0.432
     - +0.673, +0.086
   * - T11
     - T7 with a 180 um gap; seeds 1, 2, 3
     - 72 (6), 8 (0), 162 (70)
     - 0.339, 0.269, 0.342
     - 0.347, 0.192, 0.305
     - +0.775, +0.761, +0.828
   * - T12
     - T11 with the spine under the pin; seeds 1, 2, 3
     - 69 (4), 70 (14), 150 (59)
     - 0.303, 0.213, 0.351
     - 0.277, 0.196, 0.276
     - +0.593, +0.727, +0.518
   * - T13
     - T12 with the queue 100 um up; seeds 1, 2, 3
     - 36 (4), 107 (13), 166 (13)
     - 0.324 (0.441), 0.444 (0.532), 0.296
     - 0.158, 0.332, 0.206
     - +0.460, +0.636, +0.568
   * - T14
     - T13 with the loaders of lanes 3 and 4 also in the south band under
       their slices; seeds 1, 2, 3
     - 31 (2), 74 (13), 59 (7)
     - 0.383, 0.323, 0.417
     - 0.498, 0.198, 0.325
     - +0.539, +0.775, +0.196
   * - T15
     - T14 with the early clock leaves delayed by one or two ``clkbuf_2`` in
       two rounds of the ECO stage; seeds 1, 2, 3
     - 31 (2), 74 (13), 59 (7)
     - 0.277, 0.300, 0.230
     - 0.272, 0.240, 0.193
     - +0.201, +0.788, +0.087
   * - T16
     - T7 with the leaf delays of T15; seeds 1, 2, 3
     - 81 (13), 85 (10), 20 (3)
     - 0.294, 0.302, 0.245
     - 0.146, 0.258, 0.173
     - +0.676, +0.625, +0.798

What the trials showed
----------------------

The banks. With both banks mirrored and 60 um apart (T1 to T3), the completion
logic spread along the banks' top edges, where their write pins sit, and 100
to 180 edges overflowed in the rows just above the banks. Nets through those
edges were mostly short (102 of 131 under 300 um in T7 at seed 2), so the cause
is the density of that logic, not traffic passing through. Turning the even
bank (T4) makes both write ports face the gap, and the logic gathers there:
23 edges. A wider gap (T11) did not help on average.

The queue. At some seeds the input registers packed into the 62 um band under
the queue's south-east corner, where four of its read address pins also sit
(T11 and T12 at seed 3: over 90 edges there). A queue 100 um up (T13) removed
that, but moved the overflow into lane 3's loader strip at other seeds.

The plane memories' south-east corners, where each lane column meets its
loader strip, collect a few vertical edges at most seeds whatever the trial.

Seeds. The same floorplan gives 20 to 85 edges over three seeds (T7), and no
change here moved all three seeds the same way. Every trial that looked better
at one seed was worse at another, so the gate is not met at zero and the row
stays open with T7's figures.

The clock. The spine at the middle of the die and under the pin gave the same
skew within the scatter of the seeds (T6 against T8), and a higher slew aim
(T9) made a shallower but more uneven tree. The router's own repair of the
routed tree (T10) gained 7 ps. Delaying the early leaves on the extracted
tree (T15, T16) narrowed the spread at some seeds and widened it at others,
and cost up to 0.3 ns of setup where the added cells stood on one side of a
path, so it was not kept. The routed tree departs from the builder's estimate
by 0.1 to 0.25 ns at every seed (the builder itself reports that routing may
add 176 to 259 ps), and the latest registers sit where the routes crowd
(the completion logic in the gap at T8). Register skew stays over 0.2 ns.

Setup. The worst ``clk`` paths are the ``s_axis_tvalid`` fanout into the skid
registers and the plane loaders' writes into the plane memories. Their slack
follows the skew of the registers at their ends, because the port delays count
from the mean arrival, so the margin is lower than release 1.0's at every seed.

Committed configuration
-----------------------

T7 is committed (commit 3451da0, and b0cdb19 after a net was renamed, run
013): the even bank turned and 120 um from
the odd bank, the queue 60 um up, the spares shifted up to 60 um and kept 20 um
clear of the macros, the spine in the middle of the die, and the ECO stage's
hold repair below 0.05 ns. It was run again at seeds 1 to 3 as committed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1 (committed)
     - Seed 2
     - Seed 3
     - Release 1.0
   * - Gate edges (over the full count)
     - 81 (13)
     - 85 (10)
     - 20 (3)
     - 71 (5)
   * - Register skew, slow, func and shift (ns)
     - 0.282, 0.282
     - 0.254, 0.254
     - 0.211, 0.231
     - 0.264, 0.320
   * - SRAM clock spread, slow (ns)
     - 0.276
     - 0.192
     - 0.202
     - 0.261
   * - Insertion delay, slow (ns)
     - 5.208 to 6.038
     - 4.585 to 5.322
     - 4.645 to 5.344
     - 4.016 to 4.703
   * - Cells from the port to a register, clk
     - 15 to 16
     - 13 to 16
     - 14 to 16
     - 13 to 15
   * - Setup clk, slow; hold clk, fast (flow extraction, ns)
     - +0.681, +0.158
     - +0.735, +0.051
     - +0.931, +0.057
     - +1.212, +0.068
   * - Router violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The spares are fixed at the floorplan, so they are the same at every seed: 166
groups of 12 cells, 19,939 um2 (about 1.8% of the routed standard-cell area), with
98.7% of the 104,700 logic cells within 100 um of a group (seed 1's floorplan
check in run 013). The farthest cells, up to 745 um, are repair buffers in the
north channel and the ring channels, which hold no group (read on seed 3's
placement). The 8 chains hold 2,476 flops each, 332 of them spares
in all.

The seed changes the builder's tree depth, and with it the insertion delay by
up to 0.8 ns. Seed 1 needed the ECO stage's hold repair (0.007 ns before it),
which the new floor of 0.05 ns now runs, and kept its setup. In the shift mode
the ``pclk`` registers arrive within the ``clk`` registers' range at every seed
(5.209 to 5.798 ns at seed 1), so the shift mode's skew equals the functional
one at seeds 1 and 2 and is 0.02 ns over it at seed 3.

Not checked here
----------------

The trials were judged on the flow's own extraction and clock report, not on
the sign-off command, which runs on the committed layout only (run 013). The
four-state and scan shift benches ran on the committed layout only.
