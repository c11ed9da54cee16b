Run 010: clock nets and the routing gate
========================================

The tree of run 008 measured 0.114 ns in the builder and 0.213 ns routed. This
run set the tree's estimate beside its routed nets to find where the
difference arises, and looked at the gcell edges that the routing gate lets
into detailed routing. Every trial starts from the placement that the flow
builds at commit bcad681 and runs stages 6 to 9 and the clock report at eight
threads, unless it is named as a placement trial.

Where the routed tree departs from its estimate
-----------------------------------------------

For every register clock pin, the late arrival on stage 6's placement estimate
was compared with the arrival on the routed layout extracted at ss_100C_1v60,
and the tree was followed from clk to the latest and the earliest register.

The layer range for clock nets applies to the trunks only, the nets that reach
no register or memory clock pin. The trunks took 110 mm of met3 and met4, and
the 1,642 leaf nets 162 mm of met1 and met2 among the signals. Leaf wires moved
the arrivals by 1 ps on average and 8 ps at most, so the leaves are not the
cause. Three differences lie in the trunks:

* The 36 root nets carry the tree's own non-default rule (about twice the
  spacing), which the estimate does not price. They arrived up to 0.06 ns
  ahead of it, and the earliest registers (lane 3's logic) sit behind them.
* The estimate uses the platform's wire values, which are lower than the
  calibre-derived rules that the flow extracts with. The routed tree arrived
  0.044 ns later on average and unevenly (0.028 ns standard deviation over the
  registers). The loader strips of lanes 0 and 1, fed by trunks of about 700 um
  down the west side of plane memory 1 and round its south-west corner, came
  0.05 to 0.075 ns late, and lane 3's logic 0.03 ns early.
* Some top-level trunks detour round the plane memories. In run 008 the root
  nets between the memories' west columns ran 250 to 300 um over their
  bounding boxes. In trial T6 a trunk from above plane memory 2 to both of its
  sides went round the memory's west and south edges, 1,535 um against about
  1,034 um along its top, and the slew at its far end rose from 0.24 ns
  estimated to 0.42 ns.

Trials
------

Register skew is the clock report's figure for clk at the slow corner (both
modes agree). The SRAM spread is the range of the late arrivals at the 25 SRAM
clock pins on clk. Gate edges are those into the held-back share before
detailed routing, with those over the full track count in brackets.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from T0 (or as named)
     - Register skew (ns)
     - SRAM spread (ns)
     - Gate edges
   * - T0
     - the tree of run 008
     - 0.213
     - 0.225
     - 3 (0)
   * - T1
     - estimates on the slow extraction rules before the tree
     - 0.221
     - 0.170
     - 8 (1)
   * - T2
     - no rule in the tree, double width and spacing on every trunk in stage 7
     - 0.321
     - 0.317
     - 12 (0)
   * - T3
     - no rule in the tree
     - 0.201
     - 0.207
     - 6 (1)
   * - T4
     - T3 and T1
     - 0.217
     - 0.122
     - 10 (1)
   * - T5
     - T4, with the builder's slew aim held at 163 ps
     - 0.175
     - 0.139
     - 6 (1)
   * - T5b
     - T5, with stage 6's repair back on the platform's values
     - 0.179
     - 0.141
     - 18 (1)
   * - T6
     - T5, with stage 7's estimates on the rules too
     - 0.150
     - 0.165
     - 6 (0)
   * - T7
     - T6, with the tree repaired on global routes in stage 7
     - 0.185
     - 0.221
     - 7 (1)
   * - T8
     - T3, with stage 7's estimates on the rules
     - 0.167
     - 0.184
     - 4 (0)
   * - S0
     - T0 at placement seed 2
     - 0.156
     - 0.090
     - 7 (0)
   * - S1
     - T6 at placement seed 2
     - 0.292
     - 0.170
     - 5 (0)
   * - S2
     - T0 at placement seed 3
     - 0.227
     - 0.376
     - 8 (1)
   * - S3
     - T6 at placement seed 3
     - 0.191
     - 0.185
     - 8 (1)

With the rules alone (T1) the builder aims its leaves at 182 ps in place of
163 ps, and the slower tree spread further once routed. A wider rule that the
estimate does not see moves branches apart (T2), so the tree is now built
without one (T3). Holding the slew aim (T5) and giving stage 7's repair the
same rules (T6) brought the skew to 0.150 ns with the gate passing. The tree
repair on global routes (T7) found 0.284 ns by its own measure and left
0.244 ns, and was not kept. The builder's lines are in
``tools/logs/run010_tree.txt``.

T8 is committed. Over placement seeds 1 to 3 the old configuration (T0) gave
0.213, 0.156 and 0.227 ns, T3 0.201, 0.119 and 0.212 ns, T8 0.167, 0.127 and
0.221 ns, and T6 0.150, 0.292 and 0.191 ns. Only the tree without its rule (T3)
gains at every seed, which marks the first difference as a cause. T6 is not
better on average, because the builder does not balance on the rules'
estimate: at the end of stage 6 its registers spread over 0.230 ns (seed 1)
and 0.309 ns (seed 2, 0.305 ns right after the tree) on that estimate, against
its own 0.154 and 0.137 ns, where on the platform's values the two agreed
(0.094 against 0.114 ns in T3). T8 keeps T3's tree, and the tree's cells are
the same before and after stage 7. Its gain over T3 comes from the routes
alone, as repair on the rules moves other cells, so it is not a cause fixed.
What remains is the scatter of single nets between estimate and route (0.03 ns
standard deviation over the registers, with or without the rules) and the
detours of the third kind. At seed 3 every configuration misses 0.2 ns.

Routing gate
------------

The edges into the held-back share recur at four places in every trial from
this placement:

* The mouth of the channel above the queue, at its north-west corner (2 to 5
  edges). The read data of the two completion banks and of the queue, 94 nets,
  leaves the macros' north edges, and placement put their registers west of
  the queue next to their loads. With repair's buffers on them, 168 nets cross
  the mouth, and about 500 repair buffers stand in the channel over the queue
  and the banks. The 62 um channel offers about 130 tracks there.
* The bottom edges of plane memories 1 and 2 under port 0's pins (1 or 2).
* Plane memory 1's south-west corner (1 or 2, vertical, with three trunks
  among the users).
* Plane memory 1's north-west corner (one edge of capacity 8 in the gcell row
  that the memory's top edge covers to 56%). The lane logic wraps the west side
  of each plane memory, so its wires between the column and the band above
  turn at this corner. It is the edge over the full track count in T1, T3 to
  T5b and T7.

Trials on the gate:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Gate edges
   * - G1
     - soft blockages of 28 um round both west corners of each plane memory
     - 110 (3), 22 under plane memory 1's port 0 pins and 37 at the queue's
       mouth
   * - G2
     - soft blockages of 14 um round each plane memory's north-west corner
     - 23 (5), moved to plane memory 3's north-west corner
   * - G3
     - a hard blockage at the queue's mouth
     - refused in stage 5, because taps stand under it
   * - G4
     - a lower held-back share in a region round plane memory 1's north-west
       corner (global routing of T5's tree alone)
     - 24 (13), since a region setting only takes capacity away
   * - G5
     - a length bound on every clock net, so that they route first (global
       routing of T5's tree alone)
     - no change

Blockages moved the placement as a whole, as in run 007. The gate stays at 10
edges, and T8 stops with 4, none over the full track count. Zero was not
reached.

Result
------

T0 is commit bcad681 as built. T8 is the committed configuration, run again in
the flow from stage 6 (``make flow-gds flow-clock-report check-floorplan``).

.. list-table::
   :header-rows: 1

   * - Figure
     - T0
     - T8
   * - Register skew, slow, typical, fast (func)
     - 0.213, 0.113, 0.078
     - 0.167, 0.110, 0.079
   * - Register skew, slow, typical, fast (shift)
     - 0.213, 0.113, 0.089
     - 0.167, 0.110, 0.081
   * - Insertion delay at the slow corner
     - 4.392 to 5.067
     - 4.418 to 5.051
   * - SRAM clock pin spread, slow
     - 0.225
     - 0.184
   * - Worst clock transition, slow (limit 0.5)
     - 0.340
     - 0.344
   * - Gate edges, first pass and before detailed routing
     - 4 (1), 3 (0)
     - 8 (1), 4 (0)
   * - Setup at ss_100C_1v60, extracted (clk, pclk, reset pins)
     - +0.865, +2.245, +1.382
     - +0.922, +2.241, +2.123
   * - Hold at ff_n40C_1v95, extracted (clk, pclk, reset pins)
     - +0.074, +0.192, +0.157
     - +0.076, +0.192, +0.160
   * - Router violations after routing, the ECO stage and fill
     - 0, 0, 0
     - 0, 0, 0
   * - Antenna violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Instances (core, diodes)
     - 106,722, 77
     - 106,704, 81
   * - Standard-cell area
     - 1.113 mm2
     - 1.115 mm2
   * - Utilization, routed (cells, taps and macros)
     - 63.6%
     - 63.7%
   * - Stages 6 to 9, GDS merge
     - 77 s, 15 s
     - 94 s, 12 s

On T8 the sign-off command's sdc, constrained, exceptions, macros, grid,
placement, routing, antenna and slack checks passed (9 of 9), with setup
+1.178 ns and hold +0.059 ns over both modes at the three corners (run 009:
+1.095 and +0.059). The routed netlist is equal to the RTL
(``make equivalence-final``), and the floorplan check passes.

The clock report now passes at every corner and mode. Its two register-skew
rows in ``signoff/pending`` no longer fail, and its check of that list fails
until they come out.

Not done: the gate at zero, and a tree that keeps its skew at other
placements. At seed 3 both configurations stop at the gate with one edge over
the full track count, so the gate is not met at every placement either.

After the reset fix
-------------------

The RTL change of commits e795b31 and c4f81ee (review findings R20 to R22) gave
a netlist of 80,120 cells against 79,511, and its placement overflowed at the
plane memory 2's north-west corner: 172 gcell edges into the held-back share
and 69 over the full track count with the committed tree, 166 and 73 with the
tree above. The plane memories' top edge then sat 3.9 um above a 6.9 um line and
covered 56% of that gcell row, where the earlier placement had been lucky.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Gate edges
   * - E0
     - the tree above, floorplan as committed
     - 166 (73)
   * - E1
     - plane memories' bottom 2.45 um below a line, so that each edge covers
       35% of a row
     - 71 (5)
   * - E1, seed 2
     - E1 at placement seed 2
     - 91 (7)
   * - E1, seed 3
     - E1 at placement seed 3
     - 369 (186)
   * - E2
     - E1 with the queue 20 um lower, widening the channel above it
     - 526 (488)
   * - E3
     - E1 with the queue and banks 20 um lower
     - 205 (92)
   * - E1 rounds
     - E1 with 50 router rounds asked for, and with up to 8 empty incremental
       passes after the last full route
     - 74 (8), 71 (5)

The router ends its rounds after six with the overflow still falling, asked for
more or not. E1 is committed. Its 71 edges gather at the mouth west of the
queue (about 17), at plane memory 2's north-west corner and at plane memories 1
and 2's south-west corners. The gate is now the flow's own check
(``make flow-route-gate``): its result goes to ``reports/7_route_gate.rpt`` and
the two misses stand in ``signoff/pending`` with their figures, and routing goes
on. Detailed routing of E1 ended with no router or antenna violation and no
unrouted net, setup +1.212 ns (clk, slow) and hold +0.068 ns (fast), on the
flow's own extraction.

The tree of E1 spreads clk's registers over 0.264 ns at the slow corner in the
func mode and 0.320 ns in the shift mode, and the SRAM clock pins over 0.261 ns.
The rows in ``signoff/pending`` carry these figures. Zero edges at the gate and
0.2 ns of skew were not reached at this placement.
