Run 013: release 1.1 sign-off from a fresh clone
================================================

``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff`` ran once on
commit b0cdb19, in a fresh clone with an empty ``build/`` and the locked limits
beside it. ``make signoff`` built the cell list, synthesis and every layout
stage, made the whole sign-off run and then the project's own checks on the
same layout. It took 60 minutes and at most 10.4 GB; ``make handoff`` took 2
minutes and 2.1 GB. CI on the same commit, in another fresh clone, passed all
32 steps in 30 minutes.

The first try, on commit 3451da0, failed the parasitics check: the spine
buffer of the clock trunk and its output net were both named ``clock_spine``,
and the sign-off's netlist reader refused a cell with a wire's name. Commit
b0cdb19 names the net ``clock_spine_net``. The layout's figures did not move
(81 gate edges, setup +0.681 ns and hold +0.158 ns by the flow's extraction on
both).

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  crossings    7 of 7 items passed, 207 s
    PASS  antenna      1 of 1 items passed, 292 s
    PASS  placement    4 of 4 items passed, 437 s
    PASS  parasitics   3 of 3 items passed, 567 s
    PASS  electrical   19 of 19 items passed, 603 s
    PASS  slack        48 of 48 items passed, 651 s
    PASS  corners      12 of 12 items passed, 659 s
    PASS  grid         7 of 7 items passed, 694 s
    PASS  rtl          6 of 6 items passed, 695 s
    PASS  bench        16 of 16 items passed, 704 s
    PASS  power        4 of 4 items passed, 706 s
    PASS  exceptions   3 of 3 items passed, 906 s
    PASS  clocks       13 of 13 items passed, 907 s
    PASS  constrained  19 of 19 items passed, 907 s
    PASS  sdc          21 of 21 items passed, 908 s
    PASS  routing      6 of 6 items passed, 974 s
    PASS  macros       15 of 15 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  lvs          12 of 12 items passed, 1479 s
    PASS  gatesim      24 of 24 items passed, 2226 s
    PASS  mutants      2 of 2 items passed, 2598 s
    PASS  drc          3 of 3 items passed, 3267 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bullhead_rpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks and summary
----------------------

::

    flow-route-gate passed
    scan-shift passed
    four-state passed
    reset-test passed
    equivalence-final passed
    flow-clock-report passed
    flow-sram-paths passed
    check-final-masters passed
    check-floorplan passed
    signoff: 10 passed, 0 failed

The routing gate passes only on its two rows in ``signoff/pending`` (81 edges
into the held-back share, 13 over the full track count), and the clock report
only on its six (register skew 0.282 ns in both modes, SRAM clock spread 0.276
ns, and the memory skew of the even bank's and the queue's read clocks, 0.231
and 0.250 ns, all at the slow corner). The floorplan check read 8 chains of
2,476 flops with 332 spare flops among them, and 166 spare groups with 98.7%
of 104,700 logic cells within 100 um of a group.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - Release 1.0 (run 011)
   * - Setup, sign-off, both modes, three corners (ns)
     - +0.731
     - +1.413
   * - Hold, sign-off (ns)
     - +0.152
     - +0.053
   * - Setup clk slow, hold clk fast, flow's extraction (ns)
     - +0.681, +0.158
     - +1.212, +0.068
   * - Power on the workload (mW)
     - 299.2
     - 306.1
   * - Static IR drop, VDD and VSS
     - 0.59%, 0.57%
     - 0.59%, 0.55%
   * - Gate edges before detailed routing (over the full count)
     - 81 (13)
     - 71 (5)
   * - Register skew, slow, func and shift (ns)
     - 0.282, 0.282
     - 0.264, 0.320
   * - SRAM clock spread, slow (ns)
     - 0.276
     - 0.261
   * - Insertion delay at the registers, slow (ns)
     - 5.208 to 6.038
     - 4.016 to 4.703
   * - Cells from the clk pin to a register
     - 15 to 16
     - 13 to 15
   * - Synthesized cells; routed cells, diodes, taps
     - 79,177; 109,857, 64, 47,710
     - 79,177; 106,814, 81, 47,715
   * - Standard-cell area (mm2); cells, taps and macros over the core
     - 1.110; 63.6%
     - 1.110; 63.3%
   * - Block cycles, throughput
     - 1,033 cycles, 2,081.9 Msamples/s
     - 1,033 cycles, 2,081.9 Msamples/s
   * - Router violations and antennas after fill
     - 0, 0
     - 0, 0

Hold gained from the ECO stage's new floor of 0.05 ns. Setup lost 0.68 ns: the
worst paths end at registers whose clock arrives early on a deeper tree, as run
012 describes.

``make handoff`` wrote 82 files and read back the LEF, the six Liberty models
and the six SDC files without a failure. The pin table made from this layout
(``make pin-table``) is the same as release 1.0's, pin for pin. The manifest
marks the commit as changed, because ``--record`` had rewritten
``runs/signoff.csv`` in the clone; that file is committed after the run.

Not checked here
----------------

The timing views of the SRAM macros are typical only, so every path that
touches a macro is an estimate, as the slack check notes. Seeds 2 and 3 were
laid out in run 012 and not signed off.
