Run 005: clock tree and first routing
=====================================

Stages 6 to 8 were added to the flow of run 004: the clock tree, global and
detailed routing with antenna repair, fill and the final extraction. The tree
uses the listed clock buffers (drive 2 to 16) with a 0.2 ns skew bound. After the
tree the constraints are read again with the tree built, clocks are propagated,
and setup is repaired at ss_100C_1v60 and hold at ff_n40C_1v95 with a 0.1 ns
margin; the SRAMs take their typical view at both corners, and every stage from
the tree on reads run-time copies of the SRAM LEFs with antenna gate areas.

After the tree (committed flow, commit 4616d48):

.. list-table::
   :header-rows: 1

   * - Figure
     - clk
     - pclk
     - Reset pins
   * - Setup WNS, slow corner
     - +0.172 ns
     - +2.887 ns
     - +1.028 ns
   * - Hold WNS, fast corner
     - +0.100 ns
     - +0.196 ns
     - +0.114 ns
   * - Insertion, slow corner
     - 4.32 to 4.89 ns
     - 2.32 to 2.57 ns
     -
   * - Insertion, fast corner
     - 1.68 to 1.93 ns
     - 0.92 to 1.02 ns
     -

The tree has 1,581 buffers for 19,494 sinks. The 26 SRAM clock pins lie within
-0.04 to +0.07 ns of the registers that talk to them at the slow corner. Hold at
clk was -0.042 ns on 5 endpoints before hold repair.

Global routing then left 395 gcell edges over the reduced capacity at the first
pass and 430 before detailed routing, mostly horizontal met1 and met3, up to 4
tracks over, in the loader strips under each plane memory's south-west corner,
where the clock nets and the repair cells joined the FIFOs' wiring. The committed
flow stops there by design. The placement density decides it:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Edges over, first global route
     - Placed clk WNS
   * - 0.55 (committed)
     - 531
     - +1.453 ns
   * - 0.48
     - 13 (17 to 28 after repairs)
     - +1.599 ns
   * - 0.45, 0.50, 0.52, 0.65
     - 68, 59, 76, 817
     -

To see what lies beyond, the same scripts ran in a scratch folder with only the
overflow stop raised. Detailed routing ended with 0 router violations, 0 after
fill and 0 antenna violations (298 repaired on the global routes). The extracted
design had 150,939 instances before fill (45,731 taps, 46 diodes), 5.31 m of wire
and setup of -0.001 ns on one clk endpoint by the flow's own timer. The sign-off
command's slack, electrical, clocks, routing and antenna checks on that scratch
layout found no failing item:

::

   figures: setup 0.082 ns, hold 0.054 ns, clock latency 4.878 ns,
            clock skew 0.239 ns, port skew 0.133 ns, clock slew 116.5 ps,
            router violations 0

These figures are from a scratch layout, not from the committed flow, and rest on
the SRAMs' typical-only timing, so they are estimates.

Two more points were seen. The global router gave 374 and 430 edges over on
identical inputs, so routing closure needs margin. Read as a netlist, the final
netlist shows three clkbuf_16 cells behind a lane clock gate that the master
check cannot tell are on a clock net; the DEF, which marks clock nets, passes.

Decision: lower the placement density to 0.48, protect the port buffers through
stage 5's repair, and treat the three remaining spots (ring channel 1, the queue's
west edge, the top of lane 1's loader strip) at their cause.
