Runs
====

Each row is a run that decided something. Its record, with the report lines,
the diagnosis and the fix that followed, is the file of the same number. Slack
is at ss_100C_1v60 with 5% derates and 3% setup uncertainty unless a record says
otherwise. Area is the standard-cell area (taps and repair buffers included,
macros excluded). "Not run" means the stage had not been reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - 001
     - f8cd353
     - column decoder alone, placed and repaired
     - +0.015 (+1.523 built for 7.0 ns)
     - 0
     - not run
     - not run
     - not run
     - 0.021
   * - 002
     - 744402b
     - synthesis, full size
     - +0.03 (80% aim), -1.79 (100% aim)
     - 0
     - not run
     - not run
     - not run
     - 0.788
   * - 003
     - 9b24138
     - detailed placement, global route estimate
     - -0.157
     - -1.54
     - not run
     - 25,760
     - not run
     - 1.148
   * - 004
     - 683d5b5
     - detailed placement, global route estimate
     - +1.453
     - 0
     - +0.24 (before the tree)
     - 99
     - not run
     - 1.119
   * - 005
     - 4616d48
     - clock tree; routing in a scratch copy
     - +0.172 after the tree; +0.082 routed (scratch, sign-off)
     - 0
     - +0.100 after the tree; +0.054 routed (scratch, sign-off)
     - 430 edges over
     - 0 (scratch)
     - 1.147
   * - 006
     - d1acf83
     - clock tree; routing in a scratch copy
     - +1.477 placed; +0.576 routed (scratch)
     - 0
     - +0.074 routed (scratch)
     - 24 edges over
     - 0 (scratch)
     - 1.152
   * - 007
     - 7a23194
     - routed and filled in the committed flow
     - +0.865 routed (flow's extraction)
     - 0
     - +0.074 routed (flow's extraction)
     - 3 edges into the held-back share, 0 over the full track count
     - 0
     - 1.113
   * - 008
     - 7a23194
     - clock report of the routed layout, three tree trials
     - as 007
     - 0
     - as 007
     - as 007
     - as 007
     - 1.113
   * - 009
     - 147575d
     - whole sign-off run: SIGNOFF PASS (also on e0c2ea4; the first, on
       7a23194, failed drc)
     - +1.095 (sign-off, both modes, three corners)
     - 0
     - +0.059 (sign-off)
     - 3 edges into the held-back share, 0 over the full track count
     - 0 (router), 0 (KLayout deck)
     - 1.113
   * - 010
     - bcad681 with this run's flow changes; then the RTL of c4f81ee
     - clock tree and routing gate trials, routed to GDS
     - +0.922 routed (flow's extraction), +1.178 (sign-off) on bcad681;
       +1.212 (flow's extraction) after the reset fix
     - 0
     - +0.076 (flow), +0.059 (sign-off) on bcad681; +0.068 (flow) after the
       reset fix
     - 4 edges into the held-back share, 0 over the full track count, on
       bcad681; 71 and 5 after the reset fix
     - 0
     - 1.115
   * - 011
     - 28e638a
     - release sign-off from a fresh clone: SIGNOFF PASS, own checks pass
     - +1.413 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 71 edges into the held-back share, 5 over the full track count
     - 0
     - 1.110
   * - 012
     - 3451da0
     - sixteen floorplan trials for release 1.1, each routed to GDS, most at
       placement seeds 1 to 3
     - +0.681 routed (flow's extraction, committed floorplan, seed 1); +0.735
       and +0.931 at seeds 2 and 3
     - 0
     - +0.158 (flow), seed 1
     - 81, 85 and 20 edges into the held-back share at seeds 1 to 3 (13, 10
       and 3 over the full track count)
     - 0
     - 1.110
   * - 013
     - b0cdb19
     - release 1.1 sign-off from a fresh clone: SIGNOFF PASS, own checks pass
     - +0.731 (sign-off)
     - 0
     - +0.152 (sign-off)
     - 81 edges into the held-back share, 13 over the full track count
     - 0
     - 1.110
   * - 014
     - 1ad6761
     - release 1.2 metal-only ECO on release 1.1's layout, about 45 trials of
       the ECO stage: a combinational IDLE tree (-6.07 ns) to two register
       stages, slew closure with spare buffers, held routing
     - +0.294 (flow's extraction); -6.073 for the first tree
     - 0
     - +0.104 (flow)
     - release 1.1's (81 edges), the ECO routes 283 nets with no overflow
     - 0
     - 1.110
   * - 015
     - 1ad6761
     - release 1.2 sign-off from a fresh clone: SIGNOFF PASS, own checks pass
     - +0.323 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 81 edges into the held-back share (release 1.1's global route)
     - 0
     - 1.110
   * - 016
     - 9ae6126
     - release 1.2's design at 8.333 ns, routed to GDS; sign-off's slack,
       electrical and clock checks
     - +0.140 routed (flow's extraction), +0.299 (sign-off)
     - 0
     - -0.003 (sign-off, removal of rst_n in the shift mode); +0.071 (flow)
     - 96 edges into the held-back share, 6 over the full track count
     - 0
     - 1.122
   * - 017
     - 18e6bef and the trials before it
     - designed clock tree, eight trials, most routed to GDS with the clock
       report; placement seeds 1 to 3
     - +0.284 routed (flow's extraction, committed tree, seed 1); -0.252 to
       +0.568 over the trials and seeds
     - 0
     - +0.154 (flow), seed 1
     - 60, 12 and 67 edges at seeds 1 to 3 (11, 1 and 11 over the full track
       count)
     - 0
     - 1.198
   * - 018
     - f649705 (RTL), laid out on 18e6bef
     - port registers, plane loader shift registers and registered ring
       writes, routed to GDS
     - +0.284 routed (flow's extraction); ring writes +0.140 to +3.969, plane
       writes +0.201 to +6.341
     - 0
     - +0.154 (flow)
     - as 017
     - 0
     - 1.198
   * - 019
     - 23ae65b
     - whole sign-off from a fresh clone, first designed tree: SIGNOFF PASS,
       own checks pass
     - +0.335 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 84 edges into the held-back share, 11 over the full track count
     - 0
     - 1.198
   * - 020
     - 18e6bef
     - release 2.0 sign-off from a fresh clone: SIGNOFF PASS, own checks pass,
       hand-off views read back
     - +0.500 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 60 edges into the held-back share, 11 over the full track count
     - 0
     - 1.198
   * - 021
     - 168b8ba
     - power breakdown of release 2.0's layout (run 020) by unit and bank, with
       the banks' load shares: 349.2 mW, FIFO entries 53.35 mW
     - +0.500 (run 020)
     - 0
     - +0.062 (run 020)
     - as run 020
     - 0
     - 1.198
   * - 022
     - 03ec68d
     - first gated layout, slack and power checks only: 259.4 mW
     - +0.281 (sign-off)
     - 0
     - +0.109 (sign-off)
     - not recorded
     - 0
     - not recorded
   * - 023
     - 3cb7311
     - tree for 164 gates, six attempts and seeds 1 to 3 to GDS, clock report
     - +0.128 to +0.196 (flow, seeds 1 to 3)
     - 0
     - +0.140 to +0.149 (flow)
     - 51, 44 and 41 edges into the held-back share at seeds 1 to 3
     - 0
     - not recorded
   * - 024
     - 3cb7311
     - sizing for power after the gates, three trials: no gain
     - +0.309 to +0.411 (sign-off)
     - 0
     - +0.122 to +0.127 (sign-off)
     - as run 023
     - 0
     - not recorded
   * - 025
     - 7406b27
     - release 2.1 sign-off from a fresh clone: SIGNOFF PASS with ten goals,
       own checks pass, hand-off views read back; 261.2 mW
     - +0.411 (sign-off)
     - 0
     - +0.122 (sign-off)
     - 51 edges into the held-back share, 9 over the full track count
     - 0
     - 1.073
   * - 026
     - 18e6bef, 1ad6761
     - releases 2.0 and 1.2 rebuilt from their commits: figures equal to runs 020
       and 015, record (and lock for 1.2) fail
     - +0.500, +0.323 (sign-off)
     - 0
     - +0.062, +0.082 (sign-off)
     - as runs 020 and 015
     - 0
     - 1.198, 1.110
   * - 027
     - 220b206
     - fixed-depth clock tree, three attempts, seeds 1 to 3 to GDS; not kept
       (register skew 0.87 to 0.94 ns against release 2.1's 0.23 to 0.41)
     - +0.183 to +0.445 (flow, seeds 1 to 3)
     - 0
     - +0.141 to +0.146 (flow)
     - 35, 49 and 37 edges into the held-back share at seeds 1 to 3
     - 0
     - not recorded
   * - 028
     - 1406ceb
     - release 2.1 rebuilt from its commit: SIGNOFF PASS with record, own
       checks pass, routed DEF equal to run 025's
     - +0.411 (sign-off)
     - 0
     - +0.122 (sign-off)
     - as run 025
     - 0
     - 1.073
   * - 029
     - ea983f2
     - power breakdown of release 2.1 by unit and bank with load shares, on
       run 028's sign-off folder
     - +0.411 (sign-off)
     - 0
     - +0.122 (sign-off)
     - as run 025
     - 0
     - 1.073
   * - 030
     - 7817029
     - release 2.1's layout with this issue's bench from a fresh clone:
       SIGNOFF PASS, own checks pass, routed DEF equal to run 025's
     - +0.411 (sign-off)
     - 0
     - +0.122 (sign-off)
     - as run 025
     - 0
     - 1.073
   * - 031
     - 18e6bef
     - release 2.0 rebuilt from its commit again, with the record written:
       SIGNOFF PASS, figures equal to runs 020 and 026
     - +0.500 (sign-off)
     - 0
     - +0.062 (sign-off)
     - as run 020
     - 0
     - 1.198
   * - 032
     - 8c3511d
     - the bench at LANES = 3, 4, 5 and 6: the idle test's failure at three
       lanes traced to the bench, which now follows the lane count; the
       three-lane level's bench, coverage and mutants pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 033
     - ae967d7
     - trial synthesis of the three-lane level: 40,692 cells, 13,211
       registers
     - +0.391 (synthesis, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 0.455
   * - 034
     - dd621fd
     - floorplan of the three-lane level: 3,080 x 1,620 um at 56.0%, west
       column, three lane slices
     - as 035
     - as 035
     - not run
     - as 035
     - not run
     - 0.455 (synthesized)
   * - 035
     - dd621fd
     - three-lane level placed at seeds 1 to 3, with the tree and global
       routes for the routing gate; early sign-off on the placed DEF
       (SIGNOFF PARTIAL, 5 passed)
     - +0.459, +0.375, +0.835 (placed)
     - 0
     - not run
     - 19, 22 and 48 edges into the held-back share (2, 3 and 9 over the
       full track count) at seeds 1 to 3
     - 0 (router, at every seed)
     - not recorded
   * - 036
     - 21ecbb2
     - three-lane level's clock trunk with a west column branch, routed to
       GDS at seeds 1 to 3 in the committed flow; clock report at each seed
     - -0.194, +0.200, +0.198 (flow's extraction; seed 1 on a ``scan_en``
       gating check that only the flow's merged constraints time)
     - -0.448 at seed 1, 0 at seeds 2 and 3
     - +0.091, +0.102, +0.099 (flow's extraction)
     - 85, 22 and 49 edges into the held-back share (16, 1 and 9 over the
       full track count)
     - 0 (router, at every seed)
     - not recorded
   * - 037
     - 06fec22
     - three-lane level's first whole sign-off run in the working checkout:
       SIGNOFF PASS, 29 passed, every goal met; own checks pass (skew and
       routing gate on listed rows); seeds 2 and 3 with the same commit
     - +0.345 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 47 edges into the held-back share, 11 over the full track count
     - 0
     - 0.711
   * - 038
     - 05b4b21 (hand-off at f716e55)
     - both levels from a fresh clone with ``make signoff``: SIGNOFF PASS at
       each, own checks pass, routed DEFs equal to runs 025 and 037; ``make
       handoff`` at both levels
     - +0.411 and +0.345 (sign-off)
     - 0
     - +0.122 and +0.086 (sign-off)
     - as runs 025 and 037
     - 0
     - 1.073 and 0.711
   * - 039
     - eb51737
     - RTL bench only: 64 x 64 blocks take about 1,550 cycles with 2 KB
       segments (1,033 up to 1 KB) at five and three lanes, and blocks
       narrower than about 34 columns run at the plane load, 34 x ceil(H/4)
       cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 040
     - 8905550
     - RTL bench only: the order of a block's plane and segment beats sets a
       lane's period. 64 x 64 blocks keep 1,033 cycles in every order with
       segments up to 1 KB and take about 1,550 to 2,100 cycles with 2 KB
       segments. Every mean period lay within the specification's bounds
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
