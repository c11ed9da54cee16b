Run 019: whole sign-off of the first designed tree
==================================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit 23ae65b (trial G of run
017, the tree evened out on placement estimates only) in a fresh clone with an
empty ``build/`` and the locked limits beside it. It built the cell list,
synthesis and every layout stage, made the whole sign-off run and the project's
own checks. The routed DEF was byte for byte the one laid out in the working
tree at the same commit, at 8 threads. It took 50 minutes and at most 11.6 GB;
CI on the same commit, in another fresh clone beside it, passed all 32 steps in
41 minutes.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 327 s
    PASS  electrical   19 of 19 items passed, 473 s
    PASS  equiv        6 of 6 items passed, 478 s
    PASS  slack        48 of 48 items passed, 484 s
    PASS  clocks       13 of 13 items passed, 850 s
    PASS  ir           2 of 2 items passed, 1435 s
    PASS  lvs          12 of 12 items passed, 1473 s
    PASS  gatesim      24 of 24 items passed, 2191 s
    PASS  mutants      2 of 2 items passed, 2491 s
    PASS  drc          3 of 3 items passed, 2661 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS bullhead_rpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off's figures: setup +0.335 ns (func, slow corner), hold +0.071 ns
(shift, fast corner), 349.1 mW on the workload, 0.68% IR drop, 1,033 cycles per
block and 2,379.2 Msamples/s. Every own check passed, the clock report and the
routing gate on their listed rows (register skew 0.405 ns, SRAM spread 0.316
ns, the even bank's memory skew, 84 gate edges).

Decision
--------

The layout signs off at 8.333 ns, so 120 MHz is reached on the first designed
tree. Its routed skew (0.405 ns) was worse than release 1.1's tree at the same
period (0.311 ns, run 016), because the branches were evened out on placement
estimates that the routed wires did not follow. The routing stage then got the
second balancing pass of trial H (commit 18e6bef), and the release run (run 020)
signs off that layout.
