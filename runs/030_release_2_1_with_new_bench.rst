Run 030: release 2.1's layout signed off with the bench of this issue
=====================================================================

Commit 7817029 holds release 2.1's RTL and layout flow, with the idle test among
the bench's twelve runs (``+test=resets,idle``), the gate phase check and its
self-test, the bench at LANES = 4, the power breakdown by release 2.1's banks,
the clock report's kinds section and the fixed-depth tree as a trial style that
is not the default. ``make signoff`` ran in a fresh clone of it with an empty
``build/`` and the locked limits beside it, on 8 layout threads, while CI ran
on the same commit beside it.

::

    signoff: summary
      sign-off command: SIGNOFF PASS bullhead_rpd: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
    signoff: 10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025 (release 2.1)
     - This run
   * - Routed DEF, SHA-256
     - cf778a5c...
     - cf778a5c... (the same file)
   * - Setup and hold slack (ns)
     - +0.411, +0.122
     - +0.411, +0.122
   * - Power, of it clock (mW)
     - 261.23, 41.71
     - 261.23, 41.71
   * - Bench
     - 1,033 cycles, 2,379.2 Msamples/s
     - 1,033 cycles, 2,379.2 Msamples/s
   * - Mutants caught, all and control (%)
     - 90, 95
     - 90, 95
   * - Line and branch coverage (%)
     - 100, 99.8
     - 100, 99.8
   * - Whole run, sign-off command alone
     - 63 min, 50 min at 9.5 GB
     - 62 min, 51 min at 9.6 GB

The idle test in the resets run changes no bench figure and no coverage or
mutant figure. The four mutants that survived release 2.1 survive here too,
``clock_gate.sv:9`` among them, since the gate phase check that catches it is
not a bench file of the design description. CI on the same commit passed 36 of
36 steps in 24 minutes.
