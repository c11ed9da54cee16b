Run 031: release 2.0 rebuilt from its commit again
==================================================

``make earlier-release COMMIT=18e6bef RELEASE=2.0 SIGNOFF_RECORD=--record``
rebuilt release 2.0 in a clone at its commit with an empty build folder, as run
026 did, after this issue's changes had landed on the working branch. The
record check writes the figures instead of comparing them, as the release run
did, since the table at commit 18e6bef still holds release 1.2's figures (run
026).

::

    signoff: summary
      sign-off command: SIGNOFF PASS bullhead_rpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (exit 0)
    signoff: 10 passed, 0 failed

The whole rebuild took 48 minutes, the sign-off command 40 of them at a peak of
11.2 GB, on 8 layout threads and with nothing else running beside it. Every
figure equals runs 020 and 026: setup +0.50029 ns, hold +0.061943 ns,
349.23 mW, 84,280 synthesized cells and 2,379.2 Msamples/s.

Release 1.2 was not rebuilt again in this issue. Run 026 rebuilt it from commit
1ad6761 earlier on the same day with every figure equal to run 015's, and no
file of that commit has changed since.
