Run 038: both levels signed off from a fresh clone
==================================================

A fresh clone of commit 05b4b21, with an empty ``build/`` and the locked
limits beside it, ran ``make signoff``, which builds and judges each level in
turn:

::

    signoff: summary
      sign-off command: SIGNOFF PASS bullhead_rpd: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
    signoff: 10 passed, 0 failed
    signoff: summary
      sign-off command: SIGNOFF PASS bullhead_rpd_3lane: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
    signoff: 10 passed, 0 failed
    signoff: every level passed
    make signoff took 5966.91 s, peak 9975664 kB

The whole run took 99 minutes, with CI running beside it. The sign-off command
took 49 minutes for the five-lane level and 36 minutes for the three-lane
level, at peaks of 10.0 and 8.9 GB. The record check passed at both levels, so
every main figure lies within 2% of ``runs/signoff.csv``: run 025's for the
five-lane level and run 037's for the three-lane level.

.. list-table:: Routed DEFs of the run
   :header-rows: 1

   * - Level
     - SHA-256 of ``final.def``
     - Same as
   * - ``bullhead_rpd``
     - cf778a5c...
     - release 2.1 (run 025)
   * - ``bullhead_rpd_3lane``
     - ced646dc...
     - run 037

The own checks passed at both levels. The clock report and the routing gate
passed only on the rows that ``signoff/pending`` lists for each level.

``make handoff`` in the same clone failed at the three-lane level: that
commit's ``doc/pin_table_3lane.rst`` came from an earlier placed DEF, and the
read-back caught the difference. Commit 6e4b2c6 regenerated the table from the
routed DEF. After the clone was brought to commit f716e55, whose later
commits change only documents, CI settings and the table, ``make handoff``
passed at both levels with 82 files each. It did not rebuild the layouts or
run sign-off again.

CI passed 59 of 59 steps on commit f716e55 in a fresh clone during this run.
