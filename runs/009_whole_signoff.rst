Run 009: whole sign-off runs of the routed layout
=================================================

Three whole runs of ``signoff run signoff/bullhead_rpd.toml -j 4 --record``
were made on the routed layout, one at a time, each in 49 to 53 minutes with at
most 11.7 GB resident.

The first, on commit 7a23194 (run 007's layout), passed 28 checks and failed
one:

::

    FAIL  drc          3 of 4 items passed, 3154 s
            fail rule/npc.2: 20 of 'npc.2 : min. npc spacing, should be manually
            merged if less than : 0.27um' at (2455.86, 961.26) in bullhead_rpd,
            (153.72, 1073.28) in bullhead_rpd, (1908.00, 656.72) in bullhead_rpd
            and 17 more
    SIGNOFF FAIL bullhead_rpd (not signed off): 28 passed; failed: drc;
    not applicable: frozen, rebuilt, levels, faults, record

Each of the 20 markers lay between an and2_0 and its neighbour: a decap cell in
18 places and an o21ai cell in 2. The synthesized netlist has no and2_0; the
layout's repairs put in 98. Barring the cell from the whole flow moved the
placement and left two gcell edges over their full track count, so that was
taken back. The ECO stage now bars and2_0 and swaps its instances for and2_1,
which has the same footprint, and routes the touched nets again (commit
3897da8). Setup and hold did not change.

The second, on commit e0c2ea4 (the same placement and routing, with the swap),
passed every check that applies:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  antenna      1 of 1 items passed, 178 s
    PASS  crossings    7 of 7 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  placement    4 of 4 items passed, 307 s
    PASS  grid         7 of 7 items passed, 340 s
    PASS  rtl          6 of 6 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 523 s
    PASS  electrical   19 of 19 items passed, 527 s
    PASS  slack        48 of 48 items passed, 540 s
    PASS  corners      12 of 12 items passed, 637 s
    PASS  exceptions   3 of 3 items passed, 950 s
    PASS  constrained  19 of 19 items passed, 950 s
    PASS  clocks       13 of 13 items passed, 951 s
    PASS  sdc          21 of 21 items passed, 951 s
    PASS  routing      6 of 6 items passed, 1061 s
    PASS  macros       15 of 15 items passed, 1101 s
    PASS  power        4 of 4 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  lvs          12 of 12 items passed, 1665 s
    PASS  gatesim      24 of 24 items passed, 2433 s
    PASS  mutants      2 of 2 items passed, 2797 s
    PASS  drc          3 of 3 items passed, 3181 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_block_cycles=1033 bench_msamples_per_s=2081.9 bench_cycles=14154
    synth_cells=79511 die_area_um2=6.9938e+06 core_area_um2=6.8696e+06
    cell_area_um2=1.113e+06 wire_length_um=5.7102e+06 power_mw=306.86
    period_ns=9.523 setup_slack_ns=1.0948 hold_slack_ns=0.059463
    timed_endpoints=1.0201e+05 exceptions=11 excepted_endpoints=240
    max_delays_ns=9.523 die_aspect_ratio=2
    SIGNOFF PASS bullhead_rpd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

It wrote ``runs/signoff.csv`` (``--record``). The worst setup slack over both
modes and all three corners is +1.095 ns and the worst hold slack +0.059 ns.
Frozen, rebuilt, levels and faults do not apply to this configuration, and
record only writes the file under ``--record``.

The IR drop of the first run, 0.044% (0.79 mV) on VDD, fed the grid over every
met5 pin shape. The block's straps are on met5, its top supply layer, so the
chip can reach them only at their ends. The configuration now names a feed
point at each end of every met5 strap (``scripts/power_sources.py``), and the
power and IR checks were run again with it:

::

    PASS  power        4 of 4 items passed, 433 s
    PASS  ir           2 of 2 items passed, 674 s
    figures: power_mw=306.86

The drop is now 0.59% (10.6 mV) on VDD and 0.57% (10.3 mV) on VSS, at plane
memory 2 near the middle of the die, against the limit of 3%. Power on the
workload is 306.9 mW at the typical corner (clock 51.9 mW, macros 140.3 mW,
leakage 0.2 mW).

The third whole run, on commit 147575d with the feed points in the
configuration, gave the same result: SIGNOFF PASS, 29 checks passed, the same
figures as the second (``runs/signoff.csv`` was written again, unchanged), and
an IR drop of 0.59% on VDD and 0.57% on VSS. Coverage was 100% of the RTL's 997
lines and 491 branches, and the mutant check caught 28 of 30 and 19 of 20 in
control logic.

Checked by the sign-off command and not by this project: every figure above.
Not checked by it, and run by the project instead: the scan shift through the
eight chains, the four-state run, the clock report at every corner and mode,
the routed netlist's equivalence with scan enable held low (all in CI), and the
master check on the DEF and GDS. The SRAMs have typical timing views only, so
their paths at the slow and fast corners are estimates, and their power is the
6 mW each that the limits give.
