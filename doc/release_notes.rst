Bullhead-RPD release notes
==========================

Release 1.0
-----------

Release 1.0 is the layout of commit 28e638a, as ``make signoff`` rebuilt and
judged it from a fresh clone with an empty ``build/`` (run 011). Later commits
change documents only. The sign-off command gave SIGNOFF PASS on it, and every own check passed or failed only on a listed row, so release 1.0 is signed off. Two of the project's own targets are not met; they are the first rows below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Commit of the layout
     - 28e638a
   * - Sign-off run
     - run 011, ``SIGNOFF PASS bullhead_rpd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``
   * - RTL
     - as of commit c4f81ee (the reset and crossing fix after RTL freeze)
   * - Outline
     - 3,740 x 1,870 um, 6.994 mm2

Building the release
--------------------

From a fresh clone, ``make signoff`` builds the cell list, synthesis and every
layout stage, runs the sign-off command and the project's own checks on the
same layout, and prints one summary. ``make handoff`` then writes the views of
that layout into ``build/handoff/`` and reads each one back. It refuses a
layout that the sign-off run did not judge.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - View
     - In ``build/handoff/``
   * - GDS
     - the merged stream of the block
   * - LEF
     - the abstract: size, pins on their edges and layers, obstructions on met1
       to met4, and the met5 straps as supply pins
   * - Liberty
     - a timing model per mode (func and shift) at ss_100C_1v60, tt_025C_1v80
       and ff_n40C_1v95, each corner written in a session of its own
   * - Netlist
     - the routed Verilog with and without the physical cells
   * - SPEF
     - one per corner of extraction
   * - SDC
     - one per mode, standing alone, with every port delay a number
   * - Database and reports
     - the routed DEF and database, the sign-off run's worst paths per mode
       and corner, the fast-corner hold report, and the IR drop maps and
       figures
   * - Cell list
     - the yield-approved list, the requirements' removal rules mapped to what
       ``scripts/cell_list.py`` removes, and the master check of the final DEF
       and GDS
   * - Manifest
     - the commit, the sign-off verdict line and a checksum of each file

What is closed
--------------

Sign-off: SIGNOFF PASS, 28 checks passed, with setup +1.413 ns and hold
+0.053 ns over both modes at the three corners, 306.1 mW on the workload, IR drop
0.59% on VDD and 0.55% on VSS, coverage of every line and branch, and the mutant
bars met (three survivors listed below). The lock check reads not applicable in
a fresh clone, which has no locked limits beside it.

Own checks on the same layout, each seen to fail on a bad input: the reset and
crossing bench, the scan shift through all eight chains, the four-state run,
the routed netlist's equivalence with its check of dropped cells, the clock
report, the SRAM path report, the routing gate, the master check on the final
DEF and GDS, and the floorplan check. The clock report and the routing gate
pass only on the rows listed below.

Hand-off: ``make handoff`` wrote 82 files and read back the LEF, the six
Liberty models and the six SDC files without a failure. Its manifest marks the
commit as changed, because ``--record`` had rewritten ``runs/signoff.csv`` in
the clone; that file is committed after the run.

Open items
----------

Every row of ``signoff/pending`` stands below with its figure and reason, as
the file gives them on commit 28e638a. None of them is a sign-off check. The first six are the project's own targets that the layout misses; the rest are weaknesses of the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Figure and reason
   * - ``clock-tree/func-slow-clk/register-skew``
     - the routed tree spreads clk's registers over 0.264 ns at the slow corner
       (0.150 typical, 0.102 fast), over the 0.2 ns that the tree is built to;
       the routed trunks detour round the plane memories and the builder's
       estimate misses that spread, and at this placement the tree without a
       non-default rule (run 010) still misses; setup and hold pass in every
       mode and corner
   * - ``clock-tree/shift-slow-clk/register-skew``
     - 0.320 ns at the slow corner in the shift mode, where the pclk registers
       join clk's tree through the test clock mux; cause as clock-tree/func-
       slow-clk/register-skew
   * - ``routing-gate/before-detailed-routing/edges-into-the-held-back-share``
     - global routing ends with 71 gcell edges into the router's held-back
       share; they gather at the mouth west of the queue, where about 168 read-
       data nets of the queue and banks cross a 62 um channel, and at the plane
       memories' west corners and port 0 edges. Balanced plane memory edges cut
       them from 166 (run 010); more router rounds, incremental passes, a lower
       queue and placement seeds did not reach zero. Detailed routing then ends
       with no violation
   * - ``routing-gate/before-detailed-routing/edges-over-the-full-track-count``
     - 5 of those edges are over the full track count by the gate's count,
       which takes every layer's held-back share as the least one (10%);
       detailed routing ends with no violation (run 010)
   * - ``clock-tree/func-slow-clk/SRAM-clock-spread``
     - the 26 SRAM clock pins spread over 0.261 ns at the slow corner, over the
       0.2 ns tree target; 0.132 ns typical and 0.084 ns fast, and every path
       into and out of the macros passes (make flow-sram-paths)
   * - ``clock-tree/shift-slow-clk/SRAM-clock-spread``
     - as clock-tree/func-slow-clk/SRAM-clock-spread: the shift mode runs the
       same tree
   * - ``flat-timing``
     - the design is flat, so no timing across a hierarchy is needed; the flow
       times the routed layout at both corners in its finishing stage
   * - ``master-check-netlist``
     - read as a netlist, the master check cannot tell a drive-16 clock buffer
       behind a lane gate from a data buffer; the DEF form, which marks clock
       nets, is the binding one
   * - ``mutant-survivors``
     - ring_arbiter.sv:27 (reader service order), apb_registers.sv:97 (pslverr
       outside the access phase) and segment_loader.sv:72 (ring start word)
       survive; the specification leaves each free
   * - ``t814-clause-numbers``
     - the specification cites the T.814 SigProp and MagRef procedures by
       clause title; the clause numbers were not checked against a copy of the
       standard
   * - ``four-state-netlist-selftest``
     - the four-state self-test removes a reset in the RTL only; the same fault
       made by hand in a copy of the netlist passed, because the gate logic
       clears that flop at the first clock during reset
   * - ``scan-shift-race``
     - the scan shift simulation puts a unit delay on flop outputs to keep a
       zero-delay clock tree from racing; the race never showed on this
       netlist, so the remedy was not seen curing a failure
   * - ``equivalence-open-buffers``
     - the routed-netlist equivalence lets 52 buffers with no output connection
       pass, the loads that antenna repair hangs on long nets; the checker
       ignores a cell with an open output, so the dropped-cell check names them
       and allows only buffers there
   * - ``bench-stall-reach``
     - the bench fails on a data beat held while its lane ready bit is high,
       but stops checking after any beat is taken with its lane bit low until
       the next clk reset, checks no descriptor beat held while the queue has
       room, and excuses a full queue by a count that can only over-excuse;
       lane ready bits up to 2 cycles late break no rule and are not caught
   * - ``bench-lanes-outside-signoff``
     - the LANES = 3 and 6 runs (runahead, random twice, small, errors) run in
       Verilator outside the sign-off command, so its coverage and mutant
       checks do not count them; LANES = 4 is not run
   * - ``reset-domain-unchecked``
     - no check here judges reset-domain crossings; the pclk domain was rebuilt
       so that presetn alone resets its registers and rst_n reaches it as
       synchronized data (review finding R21), which was read in the RTL, not
       proved by a tool
   * - ``reset-window-selftest``
     - the reset benches poll every 3 APB clock cycles, so no self-test sits at
       the 640 ns edge of the first-access window, and only the reset bench,
       not test=resets, has a permanent self-test for it
