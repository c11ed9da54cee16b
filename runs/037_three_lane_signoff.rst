Run 037: first whole sign-off run of the three-lane level
=========================================================

This run built the three-lane level from floorplan to GDS in the working
checkout at commit 06fec22 (placement seed 1) and judged it with the sign-off
command and the project's own checks:

::

    make LEVEL=bullhead_rpd_3lane SIGNOFF_RECORD=--record signoff-level

    SIGNOFF PASS bullhead_rpd_3lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: 10 passed, 0 failed

The sign-off command took 35 minutes at a peak of 8.9 GB, beside other
layout runs. Its figures were written to ``runs/signoff.csv`` (commit
05b4b21), so later runs compare against them. CI built the same layout in a
fresh clone of commit 43e7911, whose flow is the same, and its routed DEF has
the same SHA-256 (ced646dc...).

Chain head
----------

Before this run the flow's SRAM path report failed in the functional mode at
-1.854 ns, on ``scan_in[0]`` to ``u_apb.pready``. Chain 0 runs down the west
column from the north pins, and its first flop was the APB ready flop on
``pclk``. The scan inputs' budget counts from ``clk``'s mean arrival at the
registers, so the path began 8.421 ns after the edge and met a bound across
the clocks of 8.333 ns that ignores latency. The stitch stage now puts the
first flop on ``clk`` alone at the head of any chain that starts on another
clock (commit 10b8c81). The five-lane chains already start on ``clk`` flops,
and the five-lane routed DEF is still release 2.1's byte for byte. At seed 1
the flow's setup went from -0.194 ns (a ``scan_en`` gating check into lane 1's
gate, which only the flow's merged constraints time) to +0.155 ns.

Sign-off figures
----------------

.. list-table:: Goals and limits of the level
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - ``period_ns``
     - at most 8.333 (goal)
     - 8.333
   * - ``setup_slack_ns``, slow corner, both modes
     - at least 0.25 (goal)
     - +0.345 (func); shift +17.09
   * - ``hold_slack_ns``, fast corner
     - no negative slack
     - +0.086
   * - ``power_mw`` on the workload, typical corner
     - at most 190 (goal)
     - 182.9
   * - ``bench_msamples_per_s``
     - at least 1,212 (limit), 1,385 (goal)
     - 1,427.5
   * - ``bench_block_cycles``
     - at most 1,064
     - 1,033
   * - ``die_area_um2``, ``die_aspect_ratio``
     - under 7,000,000, 1.9 to 2.1
     - 4,989,600, 1.901
   * - IR drop
     - 3% per rail
     - 0.34% (6.2 mV)

Power splits into 30.7 mW of clock, 29.0 mW sequential, 18.8 mW
combinational and 104.5 mW in the nine macros (54 mW of it the fixed 6 mW a
macro). The plan estimated about 175 mW with 43 mW of access power; the
macros' access power came to 50.5 mW. Coverage is 100% of lines and branches;
mutants 86.7% overall (26 of 30) and 95% in control logic, with the survivors
of run 032. Gate-level simulation passed all 24 items. Routed cells take
710,688 um2 and the core is 61.0% full.

Own checks
----------

All ten own checks passed, two of them on listed rows:

- The routing gate: 47 gcell edges into the held-back share, 11 over the full
  track count, listed as ``bullhead_rpd_3lane/routing-gate/...``. The router
  ended with no violation.
- The clock report: register skew 0.245 ns at the slow corner in both modes,
  over the 0.2 ns target, listed as ``bullhead_rpd_3lane/clock-tree/...``.
  The SRAM clock pins spread over 0.170 ns, within the target. The worst tree
  slew is 0.443 ns against the 0.5 ns limit.
- The scan shift through 8 chains of 1,684 to 1,685 flops, the four-state run,
  the reset and crossing bench, the routed netlist's equivalence, the SRAM path
  report (24 paths), the master check on the DEF and GDS and the floorplan
  check passed outright.

Seeds 1 to 3
------------

Seeds 2 and 3 were built with the same commit in folders of their own
(``FLOW_SEED``), with the clock report and the routing gate on each. Setup and
hold are the flow's own extraction, not the sign-off command's.

.. list-table:: Three-lane level against release 2.1, slow corner unless marked
   :header-rows: 1

   * - Figure
     - Three lanes, seeds 1, 2, 3
     - Release 2.1, seeds 1, 2, 3 (run 023)
   * - Routing gate, edges into the held-back share (over the full count)
     - 47 (11), 15 (2), 49 (9)
     - 51 (9), 44 (10), 41 (8)
   * - Register skew, func and shift (ns)
     - 0.245, 0.242, 0.233
     - 0.226, 0.280, 0.411
   * - SRAM clock spread, func and shift (ns)
     - 0.170, 0.186, 0.218
     - 0.212, 0.213, 0.368
   * - Register insertion (ns)
     - 3.92 to 4.58, 3.81 to 4.46, 4.23 to 4.90
     - 4.09 to 4.77 (all seeds)
   * - Setup, flow's extraction (ns)
     - +0.155, +0.241, +0.198
     - +0.411 at seed 1 (sign-off)
   * - Hold, fast corner, flow's extraction (ns)
     - +0.066, +0.096, +0.099
     - +0.122 at seed 1 (sign-off)

The register skew misses the 0.2 ns target at every seed, as review row D1
expected, and the SRAM spread misses it at seed 3. Run 036 gives the cause
and the planned fix (two H-tree levels in the strip, and resizing in place of
pads on the lane trees). Setup and hold pass at every seed.

Not checked here
----------------

The hand-off views of the level and a build from a fresh clone were not part
of this run. The outline's area is not yet among the level's locked limits.
