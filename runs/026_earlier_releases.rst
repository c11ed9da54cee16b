Run 026: releases 1.2 and 2.0 rebuilt from their commits
=========================================================

``make earlier-release`` clones the repository at a release's commit into
``build/releases/COMMIT`` with an empty build folder and runs that commit's own
``make signoff`` there: synthesis, the whole layout flow (for release 1.2 also its
ECO on the rebuilt release 1.1 layout), the sign-off command and the own checks.
Both rebuilds ran one after the other on this machine, outside CI, at 8 layout
threads, while release 2.1's trial layouts ran beside them. The clones had the
project's locked files beside them, as CI has.

::

    make earlier-release COMMIT=1ad6761 RELEASE=1.2
    make earlier-release COMMIT=18e6bef RELEASE=2.0

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off command
     - Own checks
     - Whole rebuild
     - Sign-off command alone
   * - 1.2
     - 1ad6761
     - SIGNOFF FAIL, 29 passed, failed: lock, record
     - 9 of 9 passed
     - 59 min
     - 52 min, peak 14.5 GB
   * - 2.0
     - 18e6bef
     - SIGNOFF FAIL, 29 passed, failed: record
     - 9 of 9 passed
     - 65 min
     - 56 min, peak 11.4 GB

Every figure of both rebuilds equals its release run's. Release 1.2 gives setup
+0.32283 ns, hold +0.082324 ns, 299.3 mW, 79,336 cells and 14,179 bench cycles,
as run 015 did. Release 2.0 gives setup +0.50029 ns, hold +0.061943 ns,
349.23 mW, 84,280 cells and 2,379.2 Msamples/s, as run 020 did. The layouts are
therefore rebuilt exactly from the committed files.

Checks that differ from the release runs
----------------------------------------

``record`` fails in both, and for the same reason. The figures of each release
were written to ``runs/signoff.csv`` in a later commit (13a25ae for release 1.2,
7fd80fc for release 2.0), so the table at the release's own commit still holds
the release before it, and the check compares against that:

::

    fail setup_slack_ns: 0.32283, recorded as 0.73132 (within 0.19)       release 1.2
    fail power_mw: 349.23, recorded as 299.3 (within 5.99)                release 2.0
    fail period_ns: 8.333, recorded as 9.523 (within 0.19)                release 2.0

``lock`` fails in the release 1.2 rebuild only:

::

    fail files: 1 of 33 locked files are missing or changed: tb/bullhead_rpd_tb.sv

Commit 1ad6761 holds release 1.1's testbench, which release 1.2 ran with its
patch applied in ``eco/``, while the locked testbench is now release 2.0's.
Release 2.0's rebuild passes the lock check.

Neither difference is a fault of the layout. The release runs were made with
``SIGNOFF_RECORD=--record``, which writes the table instead of comparing it,
and these rebuilds were not, so a rebuild given that option runs as its release
run did. For release 2.1 the commit that holds its recorded figures builds the
same layout as the commit of its run.
