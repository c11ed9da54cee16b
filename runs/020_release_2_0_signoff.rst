Run 020: release 2.0 sign-off from a fresh clone
================================================

``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff`` ran once on
commit 18e6bef, in a fresh clone with an empty ``build/`` and the locked limits
beside it. ``make signoff`` built the cell list, synthesis and every layout stage
at 8 threads, made the whole sign-off run and then the project's own checks on
the same layout. It took 46 minutes and at most 11.5 GB; ``make handoff`` took
91 seconds and 2.4 GB and wrote 82 files, each of whose read-back checks passed. The routed DEF
is byte for byte the one laid out in the working tree at the same commit. CI on
the same commit, in another fresh clone beside this run, passed all 32 steps in
37 minutes.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  corners      12 of 12 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS bullhead_rpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold the locked 105 MHz limits and the grade's own: the period is
8.333 ns, and the workload gives 1,033 cycles per block and 2,379.2 Msamples/s
(at least 2,309).

.. list-table:: Slack by mode and corner, sign-off, ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - +0.500
     - +0.510
   * - func
     - tt_025C_1v80
     - +2.249
     - +0.263
   * - func
     - ff_n40C_1v95
     - +2.844
     - +0.143
   * - shift
     - ss_100C_1v60
     - +17.464
     - +0.161
   * - shift
     - tt_025C_1v80
     - +17.875
     - +0.091
   * - shift
     - ff_n40C_1v95
     - +18.014
     - +0.062

Other figures of the run: 84,280 synthesized cells (the flow's synthesis counts
84,293), 119,857 placed cells, 64.9% utilization, 349.2 mW on the workload at
the typical corner, static drop 0.68% on VDD and 0.67% on VSS with the straps fed
at their ends, no router or DRC violation, 100% of the lines and 99.8% of the
branches covered, 93% of the mutants caught (95% in control logic) with the three
survivors of the pending list.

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

The routing gate passes only on its two rows in ``signoff/pending`` (60 edges
into the held-back share, 11 over the full track count), and the clock report
only on its four (register skew 0.253 ns and SRAM clock spread 0.216 ns at the
slow corner, both modes). The scan shift ran 8 chains of 2,622 to 2,623 flops,
and the floorplan check found 24 of the 332 spare flops on ``pclk``.

Against release 1.2 (run 015) and run 019:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 015)
     - Run 019
     - Release 2.0 (run 020)
   * - ``clk`` period
     - 9.523 ns
     - 8.333 ns
     - 8.333 ns
   * - Setup, hold (sign-off)
     - +0.323, +0.082 ns
     - +0.335, +0.071 ns
     - +0.500, +0.062 ns
   * - Register skew, slow corner
     - 0.287 ns
     - 0.405 ns
     - 0.253 ns
   * - Insertion delay, slow corner
     - 5.211 to 6.046 ns
     - 4.177 to 5.022 ns
     - 4.289 to 5.040 ns
   * - Power on the workload
     - 299.3 mW
     - 349.1 mW
     - 349.2 mW
   * - Routing gate edges (over the full count)
     - 81 (13)
     - 84 (11)
     - 60 (11)
