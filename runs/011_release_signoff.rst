Run 011: release sign-off from a fresh clone
============================================

``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff`` ran once on
commit 28e638a, in a fresh clone with an empty ``build/``. ``make signoff``
built the cell list, synthesis and every layout stage, made the whole sign-off
run and then the project's own checks on the same layout. It took 57 minutes and at most 11.5 GB; ``make handoff`` took 2 minutes and 2.1 GB. CI on the same commit, in another fresh clone, passed every step in 31 minutes.

The layout is byte for byte the one that the flow made in the working checkout
on the same commit (final DEF and GDS alike), so the figures of run 010's last
trial hold for it.

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  crossings    7 of 7 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  antenna      1 of 1 items passed, 414 s
    PASS  rtl          6 of 6 items passed, 427 s
    PASS  grid         7 of 7 items passed, 439 s
    PASS  placement    4 of 4 items passed, 493 s
    PASS  parasitics   3 of 3 items passed, 604 s
    PASS  electrical   19 of 19 items passed, 605 s
    PASS  slack        48 of 48 items passed, 623 s
    PASS  corners      12 of 12 items passed, 716 s
    PASS  exceptions   3 of 3 items passed, 1020 s
    PASS  constrained  19 of 19 items passed, 1020 s
    PASS  clocks       13 of 13 items passed, 1020 s
    PASS  sdc          21 of 21 items passed, 1021 s
    PASS  power        4 of 4 items passed, 1102 s
    PASS  routing      6 of 6 items passed, 1179 s
    PASS  lvs          12 of 12 items passed, 1614 s
    PASS  ir           2 of 2 items passed, 1629 s
    PASS  macros       15 of 15 items passed, 1791 s
    PASS  gatesim      24 of 24 items passed, 2448 s
    PASS  mutants      2 of 2 items passed, 2771 s
    PASS  drc          3 of 3 items passed, 3091 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bullhead_rpd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check's line is left out of the excerpt above. It reads not applicable,
because a fresh clone has no locked limits beside it. In the working checkout ``signoff run --only lock`` passes.

Own checks and summary
----------------------

::

    signoff: summary
      sign-off command: SIGNOFF PASS bullhead_rpd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record (exit 0)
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

The routing gate passed on its two listed misses (71 edges into the held-back
share, 5 over the full track count), and the clock report on its four (register
skew 0.264 ns func and 0.320 ns shift, SRAM clock spread 0.261 ns, slow corner).

Hand-off
--------

``make handoff`` wrote 82 files into ``build/handoff/`` and every read-back
check passed: the LEF's pins against the routed DEF, the six Liberty models'
ports, and the six SDC files in a fresh timer on the routed netlist. The
manifest records SIGNOFF PASS and marks the commit as changed, because
``--record`` had rewritten ``runs/signoff.csv`` in the clone. That file is
committed after this run.

Figures of the run: setup +1.413 ns and hold +0.053 ns over both modes and
three corners, 306.1 mW, IR drop 0.59% (VDD) and 0.55% (VSS), 79,177
synthesized cells, 1,033 cycles a block and 2,081.9 Msamples/s.

What changed since run 009
--------------------------

Each fix of this pass and the test or run that covers it:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fix
     - Covered by
   * - A crossing's request from before a reset is dropped, the sending half
     holds its data in reset, and the APB side takes ``rst_n`` as synchronized
     data (review findings R20 to R22)
     - ``make reset-test`` (4,365 cases over four start states, with the
       four-phase handshake rules asserted on both crossings) and
       ``make reset-test-selftest`` (twelve faulty copies)
   * - The bench fails on a data beat held while its lane is ready
     - every bench run, ``make bench-stall-selftest``
   * - The bench runs at LANES = 3 and 6
     - ``make bench-lanes``
   * - The bench bounds how fresh a BLOCKS read can be (mutant 107)
     - the sign-off mutants check, which now catches 107
   * - The routed equivalence checks by script which cells were dropped
     - ``make equivalence-final``, ``make equivalence-final-dropped-selftest``
   * - The clock report takes SRAM clock pins from Liberty, checks the tree's
     sense and reports the SRAM clock pins' spread
     - ``make flow-clock-report``, ``make flow-clock-report-selftest``
   * - SRAM path margins reported at both corners
     - ``make flow-sram-paths``, ``make flow-sram-paths-selftest``, and the
       margins in the specification
   * - Clock tree without non-default rules, routing estimates on the slow
     extraction rules
     - run 010
   * - Plane memory edges balanced on the gcell grid, and the routing gate
     held to ``signoff/pending``
     - run 010, ``make flow-route-gate``, ``make flow-route-gate-selftest``
   * - Hand-off views and their read-back
     - ``make handoff``, ``make handoff-selftest``
   * - ``make signoff`` rebuilds from committed files and runs the own checks;
     CI runs coverage and the early sign-off
     - this run, CI

Not run or not met
------------------

The routing gate and the clock tree's skew miss their own targets and stand
in ``signoff/pending`` with their figures. Every other row of that file is a
weakness of a check, listed in the release notes.
