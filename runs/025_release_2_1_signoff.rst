Run 025: release 2.1 sign-off from a fresh clone
================================================

``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff`` ran once on
commit 7406b27, in a fresh clone with an empty ``build/`` and the locked limits
beside it. ``make signoff`` built the cell list, synthesis and every layout
stage at 8 threads, made the whole sign-off run and then the project's own
checks on the same layout. It took 63 minutes, 50 of them in the sign-off
command at a peak of 9.5 GB, while CI and two layout trials ran beside it.
``make handoff`` took 83 seconds and 1.9 GB and wrote 82 files, each of whose
read-back checks passed. The routed DEF is byte for byte the one laid out in the
working tree at the same commit (placement seed 1 of run 023). CI on commit
7bb575d, whose later commits change only a self-test's choice of cell, the
tools table and documents, passed all 35 steps in 22 minutes in another fresh
clone beside this run.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      12 of 12 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS bullhead_rpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold the locked 105 MHz limits, the 120 MHz grade's (period at most
8.333 ns, at least 2,309 Msamples/s) and release 2.1's (at most 300 mW on the
workload, at least 0.25 ns of setup slack).

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.1 (this run)
     - Release 2.0 (run 020)
   * - Power on the workload, typical corner
     - 261.23 mW
     - 349.23 mW
   * - Clock, sequential, combinational, macro (78 fixed)
     - 41.71, 42.22, 28.31, 148.98 mW
     - 62.89, 105.98, 31.40, 148.96 mW
   * - Internal, switching, leakage
     - 140.79, 42.26, 0.18 mW
     - 209.01, 62.04, 0.18 mW
   * - Setup, func, slow, typical and fast corners
     - +0.411, +2.251, +2.983 ns
     - +0.500, +2.249, +2.844 ns
   * - Hold, func and shift, fast corner
     - +0.122, +0.122 ns
     - +0.143, +0.062 ns
   * - Static IR drop, VDD and VSS
     - 0.53%, 0.51%
     - 0.68%, 0.67%
   * - Cells: synthesis (sign-off's count), placed
     - 62,734; 93,976
     - 84,280; 119,857
   * - Cell area, utilization
     - 1.073 mm2, 63.1%
     - 1.198 mm2, 64.9%
   * - Signal wire
     - 4.43 m, 727,629 vias
     - 5.35 m, 939,969 vias
   * - Bench: block cycles, throughput
     - 1,033, 2,379.2 Msamples/s
     - 1,033, 2,379.2 Msamples/s
   * - Coverage: lines, branches; mutants caught (all, control)
     - 100%, 99.8%; 27 of 30, 19 of 20
     - 100%, 99.8%; 28 of 30, 19 of 20

The power goal is met with 38.8 mW to spare and the setup goal with 0.161 ns.
The mutants check drew one more survivor than in run 020, the lane clock
inverted at the clock pin of the backward reader's next-word gate, which the
pending list gives with the reason no simulation of the bench can catch it.

Own checks
----------

::

    signoff: summary
      sign-off command: SIGNOFF PASS bullhead_rpd: 29 passed; ... (exit 0)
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

The clock report fails only on the four listed rows: register skew 0.226 ns
and SRAM spread 0.212 ns at the slow corner in both modes, with the worst tree
slew 0.404 ns (limit 0.5). The routing gate fails only on its listed rows: 51
gcell edges into the held-back share, 9 over the full track count. The scan
shift traced and shifted all eight chains (2,622 to 2,623 flops, 20,978 scan
flops, 332 of them spares), which is the test that the design review's row P2
names; the chains keep release 2.0's lengths, since the gates add no register.
The routed netlist is equal to the RTL with 33 open-output buffers and
inverters let pass (listed), and the floorplan check found 34 spare flops on
``pclk``.

``scripts/pin_table.py --check`` on this run's DEF matches the committed pin
table, 327 pins, which is release 2.0's: the pin table is unchanged pin for
pin.
