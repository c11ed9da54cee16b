Run 028: release 2.1 rebuilt from its commit
============================================

``make earlier-release COMMIT=1406ceb RELEASE=2.1`` cloned the repository at
commit 1406ceb into ``build/releases/1406ceb`` with an empty build folder and
ran that commit's ``make signoff`` there, with the project's locked files beside
the clone. It ran on 8 layout threads while the fixed-depth tree trials of run
027 ran beside it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off command
     - Own checks
     - Whole rebuild
     - Sign-off command alone
   * - 2.1
     - 1406ceb
     - SIGNOFF PASS, 30 passed (record included)
     - 10 of 10 passed
     - 65 min
     - 54 min, peak 10.2 GB

Every figure equals run 025's: setup +0.410775 ns and hold +0.122237 ns at the
slow and fast corners, 261.226 mW (clock 41.715, sequential 42.220,
combinational 28.313, macro 148.979), IR drop 0.528%, 62,734 synthesized cells
and 2,379.2 Msamples/s. The routed DEF has the same SHA-256 (cf778a5c...) as the
layout of run 025. Unlike the rebuilds of run 026, the record check passes,
because commit 1406ceb already holds release 2.1's figures in
``runs/signoff.csv``.

::

    signoff: summary
      sign-off command: SIGNOFF PASS bullhead_rpd: 30 passed; not applicable: frozen, rebuilt, levels, faults (exit 0)
    signoff: 10 passed, 0 failed
