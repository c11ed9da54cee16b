Run 015: release 1.2 sign-off from a fresh clone
================================================

``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff`` ran once on
commit 1ad6761, in a fresh clone with an empty ``build/`` and the locked limits
beside it. ``make signoff`` built the cell list, synthesis of release 1.1 and of
the patched copy, every layout stage of release 1.1, checked the rebuilt layout
against the committed fingerprint (it matched in every part), ran the ECO stage
(run 014), made the whole sign-off run of the ECO configuration and then the
project's own checks on the ECO layout. It took 62 minutes and at most 13.9 GB;
``make handoff`` took 2 minutes and 2.1 GB. CI on the same commit, in another
fresh clone and beside this run, passed all 39 steps in 39 minutes; the seven
ECO steps took 7 of them.

The ECO layout of this run is byte for byte the one of run 014, and the release
1.1 layout it started from is the third rebuild to match the fingerprint.

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 424 s
    PASS  grid         7 of 7 items passed, 444 s
    PASS  crossings    8 of 8 items passed, 462 s
    PASS  frozen       7 of 7 items passed, 519 s
    PASS  bench        16 of 16 items passed, 520 s
    PASS  coverage     3 of 3 items passed, 523 s
    PASS  parasitics   3 of 3 items passed, 549 s
    PASS  electrical   19 of 19 items passed, 550 s
    PASS  slack        48 of 48 items passed, 558 s
    PASS  equiv        6 of 6 items passed, 624 s
    PASS  corners      12 of 12 items passed, 721 s
    PASS  rtl          6 of 6 items passed, 760 s
    PASS  placement    4 of 4 items passed, 785 s
    PASS  exceptions   3 of 3 items passed, 994 s
    PASS  constrained  19 of 19 items passed, 995 s
    PASS  clocks       13 of 13 items passed, 995 s
    PASS  sdc          21 of 21 items passed, 996 s
    PASS  power        4 of 4 items passed, 1077 s
    PASS  routing      6 of 6 items passed, 1165 s
    PASS  macros       15 of 15 items passed, 1501 s
    PASS  ir           2 of 2 items passed, 1504 s
    PASS  lvs          12 of 12 items passed, 1677 s
    PASS  gatesim      24 of 24 items passed, 2457 s
    PASS  mutants      2 of 2 items passed, 2839 s
    PASS  drc          3 of 3 items passed, 3243 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bullhead_rpd: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 cells added, removed, moved or resized and 283 nets
rerouted, with the base layers, pins, pin order, outline, ports, via4 and met5
as at the start. The goals (no cell added, removed or moved) pass. The crossing
entry of IDLE's two spare flops passed as qualified data of the status
handshake.

Own checks and summary
----------------------

::

    flow-route-gate passed
    eco-scan-shift passed
    eco-four-state passed
    eco-reset-test passed
    eco-equivalence-final passed
    eco-clock-report passed
    eco-sram-paths passed
    eco-final-masters passed
    eco-floorplan-check passed
    signoff: 10 passed, 0 failed

The routing gate is release 1.1's, and passes on its two rows. The clock report
passes only on its six rows, now with register skew 0.287 ns, SRAM clock spread
0.280 ns and memory skew of 0.232, 0.255 and 0.202 ns (the even bank's read
clock, the queue's read and write clocks), all at the slow corner. The scan shift
traced and shifted 8 chains of 2,476 flops, the one with the moved capture flop
among them. The routed-netlist equivalence against the patched copy passed, and
its dropped-cell check named only unused spare cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (this run)
     - Release 1.1 (run 013)
   * - Setup, sign-off, both modes, three corners (ns)
     - +0.323
     - +0.731
   * - Hold, sign-off (ns)
     - +0.082 (shift, fast)
     - +0.152
   * - Setup clk slow, hold clk fast, flow's extraction (ns)
     - +0.294, +0.104
     - +0.681, +0.158
   * - Power on the workload (mW)
     - 299.3
     - 299.2
   * - Static IR drop, VDD and VSS
     - 0.59%, 0.57%
     - 0.59%, 0.57%
   * - Register skew, slow, func and shift (ns)
     - 0.287, 0.287
     - 0.282, 0.282
   * - SRAM clock spread, slow (ns)
     - 0.280
     - 0.276
   * - Insertion delay at the registers, slow (ns)
     - 5.211 to 6.046
     - 5.208 to 6.038
   * - Synthesized cells (patched copy); routed cells
     - 79,336; 109,857 (165 spares in use)
     - 79,177; 109,857
   * - Standard-cell area (mm2); utilization
     - 1.110; 63.6%
     - 1.110; 63.6%
   * - Block cycles, throughput
     - 1,033 cycles, 2,081.9 Msamples/s
     - 1,033 cycles, 2,081.9 Msamples/s
   * - Router violations and antennas
     - 0, 0
     - 0, 0

``make handoff`` wrote 82 files and read back the LEF, the six Liberty models
and the six SDC files without a failure; the pin table made from the ECO layout
is the committed one, pin for pin. The manifest marks the commit as changed,
because ``--record`` had rewritten ``runs/signoff.csv`` in the clone; that file
is committed after the run.

Not checked here
----------------

The timing views of the SRAM macros are typical only, so every path that
touches a macro is an estimate. A release 1.1 run of the same commit
(``make signoff RELEASE=1.1``) was not made here; its layout is the one the
fingerprint records, and its record check now compares with release 1.2's
figures, so such a run needs ``SIGNOFF_RECORD=--record`` as well.
