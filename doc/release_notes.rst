Bullhead-RPD release notes
==========================

Release 3.0 (three-lane level, first pass)
------------------------------------------

Release 3.0 adds the level ``bullhead_rpd_3lane`` beside the five-lane block:
release 2.1's RTL with three lanes for the medical review line's 4:2:2
pictures, on a floorplan and outline of its own. The five-lane level stays
release 2.1, and its flow still builds release 2.1's routed DEF byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Level and configuration
     - ``bullhead_rpd_3lane``, ``signoff/bullhead_rpd_3lane.toml`` with its
       locked limits, design description ``designs/bullhead_rpd_3lane.json``
   * - Sign-off runs
     - run 037 in the working checkout (commit 06fec22), ``SIGNOFF PASS
       bullhead_rpd_3lane: 29 passed``, own checks 10 of 10 (two on listed
       rows); run 038, ``make signoff`` from a fresh clone of commit 05b4b21,
       ``SIGNOFF PASS`` at both levels with the record check passing, own
       checks 10 of 10 at each, and ``make handoff`` at both levels
   * - RTL
     - release 2.1's, with ``LANES`` taken from the define ``RPD_LANES``
       (3 here, 5 where none is given); ID 0x5250_0203
   * - Clocks and modes
     - as release 2.1: ``clk`` 8.333 ns, ``pclk`` 20 ns, shift 40 ns; func
       and shift
   * - Outline and macros
     - 3,080 x 1,620 um (4.99 mm2), nine SRAMs
   * - Pins
     - the five-lane names with ``s_axis_lane_ready[2:0]``; the streams keep
       release 2.1's order and offsets from the west end
       (``doc/pin_table_3lane.rst``)
   * - Scan
     - 8 chains of 1,684 to 1,685 flops

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The lane count comes from a define that the top and the bench both read, so
  the bench overrides no parameter. The idle test failed at three lanes
  because the bench sent block 3's descriptor to block 3's own lane to provoke
  a rotation error; it now picks another lane (run 032). The RTL is unchanged
  apart from the define, and the five-lane netlist is release 2.1's byte for
  byte.
- The level synthesizes to 40,692 cells (run 033). The outline gives 56% at
  the floorplan from the measured cell and tap area, at an aspect of 1.9, which
  is 4.99 mm2 rather than the plan's estimate of about 5.35 mm2 (run 034).
- The queue, dispatch and the two completion banks stand in a column at the
  west end. Both banks' write ports face the gap between them, which gave
  fewer congested edges and more slack on bank reads than read ports facing
  the gap (run 034). Each lane's word queue stands in the loader strip.
- The ``clk`` trunk has a branch up the west column with as many cells as a
  strip leaf (review row D1), and hold is repaired on global routes at this
  level (run 036).
- A scan chain that would start on a ``pclk`` flop now starts on a ``clk``
  flop, since the scan inputs' budget counts from ``clk``'s arrival (run 037).
  The five-lane chains are unchanged.
- The fixed-depth trial tree of release 2.2 is out of the flow.
- The documents now give the firmware figures for ``clk`` from 105 to
  120 MHz: wait 32 ``pclk`` cycles (640 ns) before the first access after a
  reset, 22 ``pclk`` cycles for the IDLE lag, and 609.5 ns after a STATUS clear.
  They state that refusal after ``rst_n`` starts with the access that completes
  at the fifth ``pclk`` edge, and that ``presetn`` must be high in test mode
  whenever ``rst_n`` is. They bound a lane's period for every order of a
  block's plane and segment beats, for long segments and narrow blocks (runs
  039 and 040). The RTL and the layout are unchanged, and both levels behave as
  before.

Open items
~~~~~~~~~~

- Register skew 0.245 ns at the slow corner (0.242 and 0.233 ns at seeds 2
  and 3), over the 0.2 ns target.
- The routing gate: 47 edges into the held-back share at seed 1.
- The outline's area is not yet among the level's locked limits.
- Both levels' views carry the module name ``bullhead_rpd``, so a chip that
  holds both must rename one.

Release 2.2 (not made)
----------------------

Release 2.2 was to rebuild the ``clk`` tree of release 2.1 below its trunk as a
fixed-depth structure, seven cells from the pin to every register, on release
2.1's RTL. Run 027 made three attempts at it, routed at placement seeds 1 to 3.
The best spread the registers over 0.944, 0.893 and 0.874 ns at the slow
corner, two to four times release 2.1's tree (0.226, 0.280 and 0.411 ns),
with tree slews up to 1.11 ns, so it did not meet the rule for the release:
better than release 2.1's tree at every seed in both skew and insertion. It
ended earlier (latest arrival 4.32 to 4.37 ns against 4.77 to 4.90 ns), but its
skew was far worse. Release 2.1 therefore stays the release, with the same
layout, views and integration notes. The goals planned for release 2.2 (clock
power below 41.7 mW, total power at most 261.2 mW) were not added to the
sign-off configuration. The trial was taken out of the flow for release 3.0;
commit 220b206 holds it.

The other changes planned with release 2.2 were made on release 2.1 and change
no view:

- The bench's resets run also runs the idle test (``+test=resets,idle``), so
  the sign-off command's coverage and mutants count it. The six IDLE faults of
  the reset bench still pass the main bench.
- A gate phase check, bound to every clock gate, fails a gated clock that rises
  while ``clk`` is low. It catches the inverted clock at a gate's pin that
  survived release 2.1's mutants, in ``make gate-phase-selftest``. It is not a
  bench file of the design description, because the sign-off design check
  refuses a bench that binds into the design.
- The bench runs at LANES = 4 beside 3 and 6.
- The power breakdown names release 2.1's banks and gives their load shares
  (run 029).
- Release 2.1 was rebuilt from commit 1406ceb with every figure equal (run 028).

Release 2.1
-----------

Release 2.1 is release 2.0 with most of its registers behind clock gates, to
lower its power at 120 MHz. The layout is built from scratch on release 2.0's
RTL with the gates added, so every mask is new. The release run builds and
judges it with ``make signoff`` and ``make handoff`` from a fresh clone, and its
record gives the verdict and the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Commit of the layout
     - 7406b27; commit 1406ceb builds the same layout and holds the figures
       that run 025 recorded, so ``make earlier-release COMMIT=1406ceb
       RELEASE=2.1`` rebuilds the release
   * - Sign-off run
     - run 025, ``SIGNOFF PASS bullhead_rpd: 29 passed``
   * - RTL
     - release 2.0's, with clock gates on the lane FIFO and word queue
       entries and on 59 other register banks (commit 03ec68d)
   * - Clocks
     - ``clk`` 8.333 ns (120 MHz), ``pclk`` 20 ns (50 MHz), shift 40 ns (25 MHz)
   * - Unchanged
     - the function, the register map, ID, the pins and their order, the
       outline, the 13 macros, the scan ports and the 8 chains, the func and
       shift modes, the clocks and the port budgets

What changed and why
~~~~~~~~~~~~~~~~~~~~

Run 021 broke release 2.0's power on the workload (349.2 mW) down by unit and
by register bank. The flops drew 106.0 mW and the clock tree 62.9 mW. The lane
FIFO and word queue entries alone held 11,200 of the 20,978 flops and took
53.35 mW, nearly all of it internal power at the clock pins, which a flop draws
whether it loads or not. Of the 222 banks of at least 16 flops, 161 load under
one enable in under a quarter of the workload's cycles, 13,976 flops with
66.68 mW of flop power. A plane FIFO entry loads in 0.34% of the cycles, a
segment FIFO entry in 0.46% and a word queue entry in 5.4%, while the input
interface's head, skid and reserve banks load in every cycle.

- Each lane FIFO and word queue entry loads through its own clock gate, enabled
  by the push and the entry's select from the write pointer, with ``scan_en``
  as the test enable. The entry's flops take the push data with no hold
  multiplexer and see no edge while they hold. Decoding the write pointer adds
  no select register, so the chains keep their flop count. The word queue's
  gates stand behind the lane gate.
- 59 more gates serve the banks that meet the rule (at least 16 flops, one
  shared load enable, loading in under a quarter of the workload's ``clk``
  cycles): the input stages' spare entries, the block descriptor registers,
  the segment records, the readers' head and next words, the column decoder's
  ``s_stage``, the descriptor queue's head word, dispatch's start registers,
  the completion hold entries, the output queue entries, the block counters
  and the status crossing's source data. The block counter gates are held open
  during reset.
- The two ``pclk`` banks that meet the rule (the status crossing's destination
  data and the APB read data) stay ungated, since they would save about 0.1 mW
  at 50 MHz. The input interface's head, skid and reserve banks load in every
  cycle and keep their hold multiplexers (design review, row P1).
- There are 164 gates in all, 5 on the lanes and 159 on banks. Synthesis gives
  62,747 cells (release 2.0: 84,293) and 20,646 registers. The locked bench
  gives 1,033 cycles a block, as in release 2.0.
- The clock stage hangs each gate where its tree ends with the leaves' trees
  (specification, section "Clock tree", and run 023). The lane gate feeds hang
  on the spine, a level higher than in release 2.0. The other gates on ``clk``
  hang on entry feeds beside the leaves, or on band entry feeds beside the
  level 2 nodes in the south band. The gates behind a lane gate are lifted
  after the builder to a feed of their own on the lane tree's first cell. The
  test clock mux feed hangs on a level 1 output.
- The branch pads try each size, now up to ``clkbuf_16``, on every early branch
  at once, keep the pad's slew under 0.4 ns and take out a pad that sends its
  branch, or a branch inside its tree, past the latest branch. Inner branches
  are padded in rounds of their own after the outer ones, up to eight rounds
  each. The routing stage evens out the branches by the same scheme on global
  routes and resizes root cells last. The clock stage now takes about 3.5
  minutes.
- Setup repair in the tree, routing and ECO stages aims at 0.2 ns, so that the
  sign-off keeps its 0.25 ns goal.
- Sizing for power after the gates was tried three times and gained nothing
  (run 024), so it is off.
- The path class report has three more classes, the enables of the lane gates,
  of the FIFO and word queue entries' gates and of the other banks' gates
  (design review, row P3, and run 022).
- The sign-off configuration adds two goals, at most 300 mW on the workload and
  at least 0.25 ns of setup slack, beside release 2.0's period of at most
  8.333 ns and at least 2,309 Msamples/s.
- The reset bench holds a beat of the reserved kind for two cycles, as the port
  register does, and judges IDLE exactly with that beat alone in the array.
  ``make reset-test-selftest`` runs it on 19 faulty copies of the RTL, among
  them the six IDLE faults of release 1.2 planted again (the queue term, the
  completion term, the steady filter, the queue write term, the lane bus term
  and bit 5 of the free count). The reset bench catches each of the six, and
  the main bench does not.
- ``make ring-order`` runs the bench's entries with a check on each lane's
  segment ring. It fails when a ring read address equals a write still held at
  the loader, when a word does not land in the ring one cycle after
  ``write_now``, or when a reader fetches sooner than four cycles after
  ``segment_done``, as the loader's comment states.
  ``make ring-order-selftest`` shows it failing on three faulty copies.
- ``make bank-loads`` and ``make power-breakdown`` give the breakdown by unit
  and register bank that run 021 used.
- The base layers are new, so no wafer of release 2.0 serves release 2.1.

The function, the register map and its behaviour, the pins and their order, the
outline, the 13 macros, the scan ports, the port budgets (3.8 ns in, 4.3 ns
out), the clocks and the func and shift modes are unchanged, so firmware and the
neighbours' logic need no change. ID still reads 0x5250_0205, so the hand-off
views, not a register, tell release 2.1 from release 2.0. The integration notes
give what changes for the chip.

Figures against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (run 025)
     - Release 2.0 (run 020)
   * - ``clk`` period
     - 8.333 ns
     - 8.333 ns
   * - Setup, sign-off, both modes, three corners
     - +0.411 ns (func, slow corner)
     - +0.500 ns (func, slow corner)
   * - Hold, sign-off
     - +0.122 ns (func and shift, fast corner)
     - +0.062 ns (shift mode, fast corner)
   * - Power on the workload
     - 261.2 mW
     - 349.2 mW
   * - Clock, sequential, combinational, macro
     - 41.7, 42.2, 28.3,
       149.0 mW
     - 62.9, 106.0, 31.4, 149.0 mW
   * - Static IR drop, VDD and VSS
     - 0.53%, 0.51%
     - 0.68%, 0.67%
   * - Register skew at the slow corner, func and shift
     - 0.226 ns
     - 0.253, 0.253 ns
   * - SRAM clock spread at the slow corner
     - 0.212 ns
     - 0.216 ns
   * - Insertion delay at the slow corner
     - 4.09 to 4.77 ns
     - 4.289 to 5.040 ns
   * - Routing gate, edges into the held-back share (over the full count)
     - 51 (9)
     - 60 (11)
   * - Clock gates
     - 164
     - 5
   * - Synthesized cells; routed cells
     - 62,747; 93,976
     - 84,293; 119,857
   * - Spare flops on ``pclk``
     - 34 of 332
     - 24 of 332
   * - Scan chains
     - 8 of 2,622 to 2,623 flops
     - 8 of 2,622 to 2,623 flops
   * - Block time and throughput
     - 1,033 cycles, 2,379.2 Msamples/s
     - 1,033 cycles, 2,379.2 Msamples/s
   * - make signoff from a fresh clone; CI
     - 63 minutes, 9.5 GB; 35 steps in 22 minutes
     - 46 minutes, 11.5 GB; 32 steps in 37 minutes

Rebuilding releases 2.0 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is rebuilt from commit 18e6bef and release 1.2 from commit 1ad6761:

::

    make earlier-release COMMIT=18e6bef RELEASE=2.0
    make earlier-release COMMIT=1ad6761 RELEASE=1.2

The target clones the commit into ``build/releases/<commit>``, runs its ``make
signoff RELEASE=<release>`` there and prints the summary, with the whole log in
``signoff.log`` of that folder. It refuses to start while the folder exists, so
remove it first. Commit 18e6bef builds release 2.0's layout alone, and the
value of ``RELEASE`` only names the run there. The clone needs the project's
locked files beside it, as CI has them, for its lock check.

Both were rebuilt this way in run 026, with every figure equal to their release
runs'. The sign-off command failed its ``record`` check in both, because each
release's figures were recorded in a later commit, so the table at the
release's commit holds the release before it. The release runs were made with
``SIGNOFF_RECORD=--record``, which writes the table instead of comparing it and
which the target passes on, so give it to run a rebuild as its release run ran.
Release 1.2's rebuild also fails ``lock``, since its commit holds release
1.1's testbench. All nine own checks passed in both.

Open items
~~~~~~~~~~

Each item is also in the pending list with its figure.

- The register skew is 0.226 ns and the SRAM clock spread 0.212 ns at the slow
  corner, against the 0.2 ns target. Placement seeds 2 and 3 give 0.280 and
  0.411 ns of skew and each has one SRAM clock pin more than 0.2 ns from its
  registers (run 023).
- The insertion delay (4.09 to 4.77 ns) and depth (10 to 14 cells) miss the
  plan's aim of about 3 ns and 10 cells.
- Global routing ends with 51 gcell edges into the router's held-back share, 9
  of them over the full track count. Detailed routing ends with no violation.
- The two ``pclk`` banks that meet the gating rule stay ungated.
- A fourth mutant survives: the lane clock inverted at the clock pin of a
  reader's gate, which loads the same word half a cycle earlier, so no
  zero-delay simulation can tell it apart.
- The main bench passes the six IDLE faults, which only the reset bench
  catches, and its idle test is not among the twelve runs that the sign-off
  command makes.
- Sizing for power after the gates gained nothing (run 024).

Release 2.0
-----------

Release 2.0 is the 120 MHz grade of release 1.2, with ``clk`` at 8.333 ns. The
layout is built from scratch on release 1.2's RTL with three RTL changes that
the shorter period needed, so every mask is new. The release run builds and judges it with ``make
signoff`` and ``make handoff`` from a fresh clone, and its record gives the
verdict and the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Commit of the layout
     - 18e6bef
   * - Sign-off run
     - run 020
   * - RTL
     - release 1.2's, with the port registers, the plane loader's shift
       registers and the registered ring writes (commit f649705)
   * - Clocks
     - ``clk`` 8.333 ns (120 MHz), ``pclk`` 20 ns (50 MHz), shift 40 ns (25 MHz)
   * - Unchanged
     - the function, the register map, ID, the pins and their order, the
       outline, the 13 macros, the port budgets, the func and shift modes

What changed and why
~~~~~~~~~~~~~~~~~~~~

Run 016 laid out release 1.2's RTL with ``clk`` at 8.333 ns and nothing else
changed. It met the period after routing, but three classes of the class
report kept little margin (slow corner, the flow's extraction)::

    g_lane[3].u_lane.u_segment_fifo.read_pointer[0] -> u_ring_memory din0[11]   +0.140
    g_lane[4].u_lane.u_plane_fifo.read_pointer[2] -> u_plane_memory din0[3]    +0.201
    s_axis_tvalid -> u_input.skid_data[42] (after the tree, +0.053 before routing)

- Every ``s_axis`` input is taken into a register at the port with no logic in
  front, and the head register and two skid entries work from those registers.
  ``s_axis_tready`` counts a beat in flight for each cycle that it was high, and
  the ready count of lane k covers k + 4 cycles. This answers the third line,
  where ``s_axis_tvalid`` drove the load enables of about 150 head and skid
  flops.
- The plane loader takes the lower two rows of a stripe into shift registers
  when the stripe's write starts, as it does the upper two, so ``din0`` of the
  plane memory comes only from flops (about 128 flops a lane). This answers the
  second line, where the lower rows came through the lane FIFO's head mux and a
  32:1 column select.
- The segment loader registers the ring's write enable, address and data (42
  flops a lane). A reader fetches no earlier than four cycles after
  ``segment_done``, so the last word of a segment is in the ring before its
  block reads it. This answers the first line.
- ``clk`` is 8.333 ns in the design file and the constraints, and its setup
  uncertainty stays at the locked 0.286 ns. The sign-off configuration keeps
  the locked 105 MHz limits and adds the grade's goals, a period of at most
  8.333 ns and at least 2,309 Msamples/s on the workload.
- IDLE counts a beat in the port register and a pending ring write. At 120 MHz
  the lag bound is 21 ``pclk`` cycles with the added input stage counted
  (release 1.2: 22), and the reset minimum of 320 ns is 39 ``clk`` cycles
  (release 1.2: 34). The interface document derives both.
- The clock tree is designed for the grade, to cut the 5.3 to 6.2 ns of
  insertion delay at the slow corner that cost about 0.3 ns of OCV on every
  full-cycle path between lanes in run 016. The clock stage builds a root, a
  spine and a three-level H-tree along the loader strip by query, with feeds
  for the lane clock gates, the south band leaves and the test clock mux, and
  pads that even out the builder's trees (specification, section "Clock
  tree"; run 017), evened out again on global routes by the routing stage. It
  gives 4.29 to 5.04 ns and 11 to 14 cells from the pin, against the plan's aim
  of about 3 ns and 10 cells, and 0.253 ns of register skew against the 0.2 ns
  target. Both stay open.
- The stitch stage moves the flops of every spare group within 150 um of the
  APB registers, the two crossings and the reset synchronizers to ``pclk``
  behind the test clock mux, so a later metal fix there finds flops on
  ``pclk``. In the release layout 24 of the 332 spare flops are on ``pclk``.
- The base layers are new, so no wafer of release 1.2 serves release 2.0.
- Release 1.2's ECO stage, its patches, fingerprint, design file and sign-off
  configuration left the head, because they were tied to release 1.1's layout,
  which the head no longer builds. ``make signoff`` judges the head's layout
  with the own checks of a full layout, CI runs no ECO step, and the hand-off
  views come from ``build/flow``.

The column loop kept +0.312 ns routed in run 016 on its 6.44 ns logic budget,
so the column decoder is unchanged.

The function, the register map and its behaviour, the pins and their order, the
outline, the 13 macros, the port budgets (3.8 ns in, 4.3 ns out) and the func
and shift modes are unchanged, so firmware and the neighbours' logic need no
change. ID still reads 0x5250_0205, so the hand-off views, not a register, tell
release 2.0 from release 1.2. The integration notes give what changes for the
chip.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 1.2 (run 015)
   * - ``clk`` period
     - 8.333 ns
     - 9.523 ns
   * - Setup, sign-off, both modes, three corners
     - +0.500 ns (func, slow corner)
     - +0.323 ns
   * - Hold, sign-off
     - +0.062 ns (shift mode, fast corner)
     - +0.082 ns (shift mode, fast corner)
   * - Power on the workload
     - 349.2 mW
     - 299.3 mW
   * - Static IR drop, VDD and VSS
     - 0.68%, 0.67%
     - 0.59%, 0.57%
   * - Register skew at the slow corner, func and shift
     - 0.253, 0.253 ns
     - 0.287, 0.287 ns
   * - SRAM clock spread at the slow corner
     - 0.216 ns
     - 0.280 ns
   * - Insertion delay at the slow corner
     - 4.289 to 5.040 ns
     - 5.211 to 6.046 ns
   * - Routing gate, edges into the held-back share (over the full count)
     - 60 (11)
     - 81 (13), release 1.1's global routing
   * - Synthesized cells; routed cells
     - 84,293; 119,857
     - 79,336 (patched copy); 109,857
   * - Spare flops on ``pclk``
     - 24 of 332
     - none (the IDLE capture flop, in use, on an APB clock leaf)
   * - Scan chains
     - 8 of 2,622 to 2,623 flops
     - 8 of 2,476 flops
   * - Block time and throughput
     - 1,033 cycles, 2,379.2 Msamples/s
     - 1,033 cycles, 2,081.9 Msamples/s
   * - make signoff from a fresh clone; CI
     - 46 minutes, 11.5 GB; 32 steps in 37 minutes
     - 62 minutes, 13.9 GB; 39 steps in 39 minutes

Rebuilding releases 1.2 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are rebuilt from commit 1ad6761, whose own ``make signoff`` builds release
1.1's layout and the ECO on it:

::

    make earlier-release COMMIT=1ad6761 RELEASE=1.2
    make earlier-release COMMIT=1ad6761 RELEASE=1.1

The target clones that commit into ``build/releases/1ad6761``, runs its ``make
signoff RELEASE=1.2`` (or ``1.1``) there and prints the summary, with the whole
log in ``build/releases/1ad6761/signoff.log``. It refuses to start while that
folder exists, so remove it first. Runs 013 and 015 were made with
``SIGNOFF_RECORD=--record``, which the target passes on, so give it as well to
run them as those runs did. Note that commit 1ad6761's ``runs/signoff.csv``
holds release 1.1's figures. The file that the run writes stays in the clone.

One check now differs from runs 013 and 015. The sign-off's lock check compares
the project with the locked files, which now hold release 1.2's bench, while
commit 1ad6761 keeps release 1.1's bench in ``tb/`` and makes its 1.2 bench as a
patch on a copy. With the locked files beside the clone the check would fail on
``tb/bullhead_rpd_tb.sv``, and the clone in ``build/releases/1ad6761`` has no
lock folder beside it at all, so its lock check fails in either case. Every
other check reads the same inputs as in runs 013 and 015. The target was started
once and stopped in placement; neither release was rebuilt end to end here.

Release 1.2
-----------

Release 1.2 is a metal-only ECO on release 1.1. It adds STATUS bit 6, IDLE,
which reads 1 while the array holds no work, and puts the design revision 2 in
ID bits 15:8 (ID 0x5250_0205), so that firmware can drain the array before a
reset and tell the releases apart. The cells, their places and orientations, the
fill, the pins and the outline are release 1.1's. ``make signoff`` rebuilt
release 1.1 from a fresh clone with an empty ``build/``, checked it against the
committed fingerprint of release 1.1's layout, applied the ECO and judged the
result (run 015). The sign-off command gave SIGNOFF PASS on the ECO configuration
with the locked limits beside the clone, including its frozen check (no cell
added, removed, moved or resized), and every own check passed or failed only on
a listed row, so release 1.2 is signed off. The routing gate and the clock tree's
skew, the project's own targets, stay open as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Commit of the layout
     - 1ad6761 (the ECO on release 1.1's layout of commit b0cdb19)
   * - Sign-off run
     - run 015, ``SIGNOFF PASS bullhead_rpd: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - RTL
     - release 1.1's, with ``eco/rtl.patch`` applied to a copy
   * - Changed masks
     - li1, mcon, met1, via, met2, via2, met3; via3 and met4 by removal of
       short pieces of five nets
   * - Unchanged
     - every base layer, via4, met5, the pins and their order, the outline,
       the scan chains

What changed and why
~~~~~~~~~~~~~~~~~~~~

- IDLE is 1 while no descriptor is queued or decoding, no beat is held on the
  input registers, the lane bus, a lane FIFO or a loaded memory half, and no beat
  of an accepted block is still to leave ``m_axis``. Without it firmware could
  only compare BLOCKS with its own count, and a reset in mid-block cut the block.
  Every read without a value, and release 1.1, read it as 0, "not idle".
- Each part of the die is registered twice on the way to the status crossing,
  where IDLE rides the snapshot as its 39th bit. The lag is at most 22 ``pclk``
  cycles (440 ns), derived in the interface document.
- The ECO uses 62 spare cells for the function and 103 as repeaters, all from
  release 1.1's 166 groups; no cell was added, removed, moved or resized. The
  changed nets were routed on met2 and met3 with every other net held.
- At commit 1ad6761 ``make signoff`` signs off release 1.2, and ``make signoff
  RELEASE=1.1`` signs off release 1.1's layout alone with its own configuration.

How the ECO was made
~~~~~~~~~~~~~~~~~~~~

The ECO was made in metal and vias on release 1.1's base layers. At commit
1ad6761 release 1.1's RTL, bench and scripts stay as they were, so make still
rebuilds release 1.1's layout there. The RTL and bench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a copy of ``rtl/``
and ``tb/`` in ``build/eco/src``. The copy has its own design file,
``eco/design.json``, which the ECO's sign-off configuration, the bench, the
mutants and the routed-netlist equivalence read. The copy is synthesized as the
reference for equivalence only. It is never laid out.

The IDLE terms and their two register stages are described in the
specification, section "Idle status". From commit f636b28 the patches are part
of ``rtl/`` and ``tb/`` themselves, and release 2.0 adds two terms.

Spare cells
^^^^^^^^^^^

The ECO stage maps the logic by hand onto the release 1.1 spare groups
(specification, section "Spare cells"). Its settings list each function with
its kind, its inputs and its output. The inputs are existing registers, existing nets of the release 1.1
netlist, other functions, or the group's tie nets. Functions are taken in a fixed
order, and each takes the nearest free spare of its kind to its anchor, or to the
middle of the inputs known so far, so the chosen names are stable for a given
start.

Spare cells are size 2 at most, and the design's slew limit is 0.5 ns at the
slow corner. A spare buffer keeps to that over about 300 um of routed wire, and
routed runs came out up to 2.5 times the straight distance, so every run longer
than 150 um is cut by spare buffers, or pairs of spare inverters, chosen along
the way. An existing net whose new load stands farther than 60 um is tapped by
the spare buffer nearest its driver (an input of 1.7 fF against 4.4 fF for a
gate), and at its buffered copy nearest the load where it has one. A nor2 or a
flop keeps a repeater of its own group for a run that leaves the group.

The existing nets used are the status read enable of prdata bits 1 to 5, the old
D input nets of prdata bits 6 and 9, the inverted ID read enable, and the load
and capture enables of the status crossing. The changes to the read path are:

.. list-table:: Read path changes
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Change
   * - ``prdata[6]``
     - A spare mux2 selects the capture flop's IDLE under a STATUS read and the
       old D input otherwise
   * - ``prdata[8]``
     - The nand2 that sets bit 8 under an ID read takes a spare tie-high in
       place of the ID read enable, so bit 8 reads 0
   * - ``prdata[9]``
     - A spare mux2 forces bit 9 to 1 under an ID read
   * - holding bit
     - A spare flop on ``clk`` loads IDLE through a spare mux2 on the existing
       load enable
   * - capture bit
     - A spare flop, its clock pin moved to the nearest leaf of the APB clock
       tree, captures the holding bit through a spare mux2 on the existing
       capture enable

The capture flop keeps its place in its scan chain. In the shift mode the test
clock mux gives the APB tree ``clk``, as for every other ``pclk`` register, so
its scan links are timed in the shift mode like the others. Release 1.2 uses 62
spare cells for functions and 103 as repeaters (75 buffers and 14 inverter
pairs), 165 of the 1,826. The functions, from the ECO stage's summary of run
014:

.. list-table:: Functions and the spare cells that carry them
   :header-rows: 1
   :widths: 34 12 54

   * - Function
     - Kind
     - Cell
   * - ``lane4_planes``
     - nor2
     - ``spare_134_nor2_2``
   * - ``lane4_segments``
     - nor2
     - ``spare_134_nor2_1``
   * - ``lane4_moving``
     - nor2
     - ``spare_132_nor2_2``
   * - ``lane4_loaded``
     - nand2
     - ``spare_134_nand2_2``
   * - ``lane4_idle``
     - mux2
     - ``spare_133_mux2_1``
   * - ``lane4_flop``
     - sdfrtp
     - ``spare_133_sdfrtp_1``
   * - ``lane3_planes``
     - nor2
     - ``spare_129_nor2_2``
   * - ``lane3_segments``
     - nor2
     - ``spare_129_nor2_1``
   * - ``lane3_moving``
     - nor2
     - ``spare_127_nor2_2``
   * - ``lane3_loaded``
     - nand2
     - ``spare_129_nand2_2``
   * - ``lane3_idle``
     - mux2
     - ``spare_128_mux2_1``
   * - ``lane3_flop``
     - sdfrtp
     - ``spare_128_sdfrtp_2``
   * - ``lane2_planes``
     - nor2
     - ``spare_123_nor2_2``
   * - ``lane2_segments``
     - nor2
     - ``spare_123_nor2_1``
   * - ``lane2_moving``
     - nor2
     - ``spare_096_nor2_2``
   * - ``lane2_loaded``
     - nand2
     - ``spare_123_nand2_2``
   * - ``lane2_idle``
     - mux2
     - ``spare_123_mux2_1``
   * - ``lane2_flop``
     - sdfrtp
     - ``spare_123_sdfrtp_1``
   * - ``lane1_planes``
     - nor2
     - ``spare_118_nor2_2``
   * - ``lane1_segments``
     - nor2
     - ``spare_118_nor2_1``
   * - ``lane1_moving``
     - nor2
     - ``spare_119_nor2_1``
   * - ``lane1_loaded``
     - nand2
     - ``spare_118_nand2_2``
   * - ``lane1_idle``
     - mux2
     - ``spare_119_mux2_1``
   * - ``lane1_flop``
     - sdfrtp
     - ``spare_119_sdfrtp_2``
   * - ``lane0_planes``
     - nor2
     - ``spare_113_nor2_2``
   * - ``lane0_segments``
     - nor2
     - ``spare_113_nor2_1``
   * - ``lane0_moving``
     - nor2
     - ``spare_114_nor2_2``
   * - ``lane0_loaded``
     - nand2
     - ``spare_113_nand2_2``
   * - ``lane0_idle``
     - mux2
     - ``spare_114_mux2_1``
   * - ``lane0_flop``
     - sdfrtp
     - ``spare_114_sdfrtp_2``
   * - ``queue_read_fetch1``
     - nor2
     - ``spare_023_nor2_2``
   * - ``queue_fetch2_head``
     - nor2
     - ``spare_023_nor2_1``
   * - ``queue_write_current``
     - nor2
     - ``spare_032_nor2_2``
   * - ``queue_fetch_busy``
     - nand2
     - ``spare_023_nand2_2``
   * - ``queue_input_idle``
     - nor2
     - ``spare_018_nor2_2``
   * - ``input_queue_idle``
     - mux2
     - ``spare_023_mux2_1``
   * - ``input_queue_flop``
     - sdfrtp
     - ``spare_023_sdfrtp_2``
   * - ``input_queue_steady_flop``
     - sdfrtp
     - ``spare_023_sdfrtp_1``
   * - ``words_01``
     - nor2
     - ``spare_039_nor2_2``
   * - ``words_23``
     - nor2
     - ``spare_040_nor2_1``
   * - ``words_0123_busy``
     - nand2
     - ``spare_040_nand2_1``
   * - ``words_idle``
     - nor2
     - ``spare_041_nor2_1``
   * - ``claimed_12``
     - mux2
     - ``spare_020_mux2_1``
   * - ``output_idle``
     - nor2
     - ``spare_020_nor2_1``
   * - ``pages_output_busy``
     - nand2
     - ``spare_025_nand2_1``
   * - ``completion_idle``
     - mux2
     - ``spare_040_mux2_1``
   * - ``completion_flop``
     - sdfrtp
     - ``spare_040_sdfrtp_1``
   * - ``lanes_43_busy``
     - nand2
     - ``spare_128_nand2_1``
   * - ``east_idle``
     - mux2
     - ``spare_125_mux2_1``
   * - ``east_flop``
     - sdfrtp
     - ``spare_122_sdfrtp_2``
   * - ``lanes_10_busy``
     - nand2
     - ``spare_089_nand2_1``
   * - ``queue_steady_busy``
     - nand2
     - ``spare_023_nand2_1``
   * - ``lanes_queue_idle``
     - nor2
     - ``spare_062_nor2_1``
   * - ``west_idle``
     - mux2
     - ``spare_062_mux2_1``
   * - ``west_flop``
     - sdfrtp
     - ``spare_062_sdfrtp_2``
   * - ``hold_flop``
     - sdfrtp
     - ``spare_057_sdfrtp_1``
   * - ``idle``
     - mux2
     - ``spare_057_mux2_1``
   * - ``hold_mux``
     - mux2
     - ``spare_056_mux2_1``
   * - ``capture_flop``
     - sdfrtp
     - ``spare_029_sdfrtp_2``
   * - ``capture_mux``
     - mux2
     - ``spare_029_mux2_1``
   * - ``status_bit``
     - mux2
     - ``spare_030_mux2_1``
   * - ``id_bit9``
     - mux2
     - ``spare_028_mux2_1``
   * - ``id_bit8``
     - tie
     - ``spare_029_conb_1``

Layout change
^^^^^^^^^^^^^

The ECO stage starts from release 1.1's final database, checked first against
the committed fingerprint of release 1.1's layout (every instance's name, master,
origin and orientation, fill included, and the pins, connections and wiring of
each layer). A start that differs stops the stage before any edit, so a rebuild at
another placement seed or thread count is refused. The stage reconnects the
spares, removes the wires of the nets that lost a pin, and routes the changed
nets on met1 to met3 in a session where every other net is held as special
wiring, and splices their wiring into the reconnected layout. No cell is added,
removed, moved or resized, and no diode is added: antenna violations are cured
by metal jumpers. New wiring lies on li1 (landings of new pin vias), mcon, met1,
via, met2, via2 and met3 only. Five existing nets that gained a tap had wires on
met4, and the router lays a changed net anew below its top layer, so their via3
and met4 shapes are removed. The masks that change are therefore li1 to met3 with
their vias, and via3 and met4 by removal. Via4 and met5, the base layers, the
pins and the outline are release 1.1's. A check after the stage holds every
other net's wiring and the special wiring to the start.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 015)
     - Release 1.1 (run 013)
   * - Setup, sign-off, both modes, three corners
     - +0.323 ns
     - +0.731 ns
   * - Hold, sign-off
     - +0.082 ns (shift mode, fast corner)
     - +0.152 ns
   * - Power on the workload
     - 299.3 mW
     - 299.2 mW
   * - Static IR drop, VDD and VSS
     - 0.59%, 0.57%
     - 0.59%, 0.57%
   * - Register skew at the slow corner, func and shift
     - 0.287, 0.287 ns
     - 0.282, 0.282 ns
   * - SRAM clock spread at the slow corner
     - 0.280 ns
     - 0.276 ns
   * - Insertion delay at the slow corner
     - 5.211 to 6.046 ns
     - 5.208 to 6.038 ns
   * - Cells, places, fill, pins, outline
     - release 1.1's (frozen check: 0 added, removed, moved or resized)
     - 109,857 routed cells, 13 SRAMs
   * - Spare cells in use
     - 165 of 1,826 (62 for the function, 103 repeaters)
     - none
   * - Scan chains
     - 8 of 2,476 flops, same order
     - 8 of 2,476 flops
   * - Block time and throughput
     - 1,033 cycles, 2,081.9 Msamples/s
     - 1,033 cycles, 2,081.9 Msamples/s
   * - make signoff from a fresh clone; CI
     - 62 minutes, 13.9 GB; 39 steps in 39 minutes
     - 60 minutes, 10.4 GB; 32 steps in 30 minutes

The setup margin is lower because the worst path is now an IDLE path from the
east lanes' register to the holding flop, 1.6 mm across the die on size-2 spare
cells. The shift mode's hold is lower because the moved capture flop's scan link
runs between the ``clk`` tree and the APB tree. Both meet their limits.

Open items
~~~~~~~~~~

The routing gate (release 1.1's global routing, unchanged by the ECO), the
clock skew rows with their release 1.2 figures, and the weaknesses of release 1.1
stay in ``signoff/pending``. Two rows are new: the six IDLE faults that only the
reset bench's snapshot check catches (``idle-gaps-main-bench``), and the IDLE
test's single lane count (``idle-lanes-outside-signoff``). The queue's write
clock joins the memory-skew row at 0.202 ns.

Rebuilding release 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout is the start of release 1.2's ECO, so ``make signoff
RELEASE=1.1`` at commit 1ad6761 rebuilds it and signs it off with its own
configuration. Every rebuild up to release 1.2, three of them, gave the layout
that the committed fingerprint records. From the head, ``make earlier-release``
runs it (release 2.0, section "Rebuilding releases 1.2 and 1.1"). Release 1.1's
documents are in commit 67bde8f. ``git checkout 28e638a`` and then ``make
signoff`` rebuild release 1.0.

Release 1.1
-----------

Release 1.1 is the layout of commit b0cdb19, as ``make signoff`` rebuilt and
judged it from a fresh clone with an empty ``build/`` (run 013). It keeps the
RTL, the outline and the stream pins of release 1.0 and changes the floorplan,
the clock trunk and the ECO stage, and it adds spare cells. The sign-off
command gave SIGNOFF PASS on it with the locked limits beside the clone, and
every own check passed or failed only on a listed row, so release 1.1 is signed
off. The routing gate and the clock tree's skew, the project's own targets, are
still missed and stay open below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Commit of the layout
     - b0cdb19
   * - Sign-off run
     - run 013, ``SIGNOFF PASS bullhead_rpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - RTL
     - unchanged since release 1.0 (commit c4f81ee)
   * - Outline
     - 3,740 x 1,870 um, 6.994 mm2, unchanged

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The completion banks moved west to the ``m_axis`` pins, with their read
  ports facing them, so their read data no longer crosses the block. The even
  bank is turned, so that both write ports face the 120 um gap between the
  banks, where the completion logic stands. Release 1.0's 94 read-data nets
  through a 62 um channel above the queue are gone.
- The queue stands at the west end over the input registers, which write it
  from below, and dispatch reads it from above.
- Each plane memory hangs under its ring, so each lane's loaders stand under
  it and the rest of the lane in the column beside it. No lane region wraps a
  memory corner.
- The clock stage places a root buffer under the ``clk`` pin, a trunk down
  ring channel 2 and a spine buffer in the middle of the loader strip, and the
  builder grows the tree from the spine. The clock ports no longer get a data
  buffer ahead of the tree.
- 166 groups of spare cells (19,939 um2) are fixed at the floorplan for fixes
  in metal. Their 332 flops are scan flops on ``clk``, stitched into the
  chains, which grow from 2,434 or 2,435 to 2,476 flops each.
- The ECO stage repairs hold below 0.05 ns, not only below zero.

The stream pins, the APB, clock and scan pins, the supply straps and the
port budgets are unchanged. The integration notes give what changed for the
chip.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 013)
     - Release 1.0 (run 011)
   * - Setup, sign-off, both modes, three corners
     - +0.731 ns
     - +1.413 ns
   * - Hold, sign-off
     - +0.152 ns
     - +0.053 ns
   * - Power on the workload
     - 299.2 mW
     - 306.1 mW
   * - Static IR drop, VDD and VSS
     - 0.59%, 0.57%
     - 0.59%, 0.55%
   * - Routing gate, edges into the held-back share (over the full count)
     - 81 (13); 85 (10) and 20 (3) at placement seeds 2 and 3
     - 71 (5); 91 and 369 at seeds 2 and 3 (run 010)
   * - Register skew at the slow corner, func and shift
     - 0.282, 0.282 ns; 0.254 and 0.211 ns at seeds 2 and 3
     - 0.264, 0.320 ns
   * - SRAM clock spread at the slow corner
     - 0.276 ns; 0.192 and 0.202 ns at seeds 2 and 3
     - 0.261 ns
   * - Insertion delay at the slow corner, cells from the pin
     - 5.208 to 6.038 ns, 15 to 16 cells
     - 4.016 to 4.703 ns, 13 to 15 cells
   * - Scan chains
     - 8 of 2,476 flops
     - 8 of 2,434 or 2,435 flops
   * - Standard-cell area, utilization
     - 1.110 mm2, 63.6%
     - 1.110 mm2, 63.3%
   * - Block time and throughput
     - 1,033 cycles, 2,081.9 Msamples/s
     - 1,033 cycles, 2,081.9 Msamples/s

The setup margin is lower because the worst paths now end at registers whose
clock arrives early (the ``s_axis_tvalid`` fanout into the skid registers and
the plane loaders' writes), and the port delays count from the mean arrival.
The tree is one to two cells deeper than release 1.0's (15 to 16 cells from
the pin to a register, against 13 to 15), and the insertion delay at the slow
corner is about 1.2 ns longer.

Open items
~~~~~~~~~~

Neither the routing gate nor the clock skew target is met, after sixteen
floorplan trials at up to three placement seeds each (run 012). Both rows stay
in ``signoff/pending`` with the committed layout's figures, together with the
memory skew of two read clocks, which release 1.0 met. Every other row of
``signoff/pending`` is a weakness of the project's checks, as in release 1.0,
and the file gives each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Figure and reason
   * - ``flat-timing``
     - the design is flat, so no timing across a hierarchy is needed; the flow
       times the routed layout at both corners in its finishing stage
   * - ``master-check-netlist``
     - read as a netlist, the master check cannot tell a drive-16 clock buffer
       behind a lane gate from a data buffer; the DEF form, which marks clock
       nets, is the binding one
   * - ``mutant-survivors``
     - ring_arbiter.sv:27 (reader service order), apb_registers.sv:97 (pslverr
       outside the access phase) and segment_loader.sv:72 (ring start word)
       survive; the specification leaves each free
   * - ``t814-clause-numbers``
     - the specification cites the T.814 SigProp and MagRef procedures by
       clause title; the clause numbers were not checked against a copy of the
       standard
   * - ``clock-tree/func-slow-clk/register-skew``
     - the routed tree spreads clk's registers over 0.282 ns at the slow
       corner, over the 0.2 ns target (0.254 and 0.211 ns at placement seeds 2
       and 3, run 012); the builder balances its own estimate to about 0.15 ns
       and reports that routing may add 0.18 to 0.26 ns, and the latest
       registers sit where the routes crowd; the designed trunk, the spine
       under the pin or in the middle, a higher slew aim, the router's repair
       of the routed tree and delays on early leaves did not bring every seed
       under 0.2 ns; setup and hold pass in every mode and corner
   * - ``clock-tree/shift-slow-clk/register-skew``
     - 0.282 ns at the slow corner in the shift mode, the same as the
       functional mode, since the pclk registers behind the test clock mux now
       arrive within the clk registers' range; cause as clock-tree/func-slow-
       clk/register-skew
   * - ``four-state-netlist-selftest``
     - the four-state self-test removes a reset in the RTL only; the same
       fault made by hand in a copy of the netlist passed, because the gate
       logic clears that flop at the first clock during reset
   * - ``scan-shift-race``
     - the scan shift simulation puts a unit delay on flop outputs to keep a
       zero-delay clock tree from racing; the race never showed on this
       netlist, so the remedy was not seen curing a failure
   * - ``routing-gate/before-detailed-routing/edges-into-the-held-back-share``
     - global routing ends with 81 gcell edges into the router's held-back
       share (85 and 20 at placement seeds 2 and 3, run 012); at seed 1 they
       gather at the mouth of the gap between the completion banks, where the
       completion logic stands, over the odd bank and in lane 2's loader strip
       above it (about 45), by the queue's east face (about 12), and at the
       plane memories' south-east corners; sixteen floorplan trials moved them
       between these places and between seeds without reaching zero at every
       seed. Detailed routing then ends with no violation
   * - ``routing-gate/before-detailed-routing/edges-over-the-full-track-count``
     - 13 of those edges are over the full track count by the gate's count,
       which takes every layer's held-back share as the least one (10%);
       detailed routing ends with no violation (run 012)
   * - ``clock-tree/func-slow-clk/SRAM-clock-spread``
     - the 26 SRAM clock pins spread over 0.276 ns at the slow corner, over
       the 0.2 ns tree target (0.192 and 0.202 ns at seeds 2 and 3, run 012);
       every path into and out of the macros passes (make flow-sram-paths)
   * - ``clock-tree/shift-slow-clk/SRAM-clock-spread``
     - as clock-tree/func-slow-clk/SRAM-clock-spread: the shift mode runs the
       same tree
   * - ``equivalence-open-buffers``
     - the routed-netlist equivalence lets 52 buffers with no output
       connection pass, the loads that antenna repair hangs on long nets; the
       checker ignores a cell with an open output, so the dropped-cell check
       names them and allows only buffers and the spare cells (spare_*) there
   * - ``bench-stall-reach``
     - the bench fails on a data beat held while its lane ready bit is high,
       but stops checking after any beat is taken with its lane bit low until
       the next clk reset, checks no descriptor beat held while the queue has
       room, and excuses a full queue by a count that can only over-excuse;
       lane ready bits up to 2 cycles late break no rule and are not caught
   * - ``bench-lanes-outside-signoff``
     - the LANES = 3 and 6 runs (runahead, random twice, small, errors) run in
       Verilator outside the sign-off command, so its coverage and mutant
       checks do not count them; LANES = 4 is not run
   * - ``reset-domain-unchecked``
     - no check here judges reset-domain crossings; the pclk domain was
       rebuilt so that presetn alone resets its registers and rst_n reaches it
       as synchronized data (review finding R21), which was read in the RTL,
       not proved by a tool
   * - ``reset-window-selftest``
     - the reset benches poll every 3 APB clock cycles, so no self-test sits
       at the 640 ns edge of the first-access window, and only the reset
       bench, not test=resets, has a permanent self-test for it
   * - ``clock-tree/func-slow-clk/memory-skew``
     - the read clocks of the even completion bank and the queue (clk1) arrive
       0.231 and 0.250 ns from registers that talk to them at the slow corner,
       over the 0.2 ns tree target (run 012, seed 1); the pins sit at the even
       bank's south-west corner and on the queue's north face; every path into
       and out of the macros passes (make flow-sram-paths)
   * - ``clock-tree/shift-slow-clk/memory-skew``
     - as clock-tree/func-slow-clk/memory-skew: the shift mode runs the same
       tree

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays reproducible from its commit. In a fresh clone, run
``git checkout 28e638a`` and then ``make signoff`` and ``make handoff`` with an
empty ``build/``. Run 011 showed that a fresh clone of that commit rebuilds
the same layout byte for byte, with its own chains and figures.

Release 1.0
-----------

Release 1.0 is the layout of commit 28e638a, as ``make signoff`` rebuilt and
judged it from a fresh clone with an empty ``build/`` (run 011). Later commits
change documents only. The sign-off command gave SIGNOFF PASS on it, and every own check passed or failed only on a listed row, so release 1.0 is signed off. Two of the project's own targets are not met; they are the first rows below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Commit of the layout
     - 28e638a
   * - Sign-off run
     - run 011, ``SIGNOFF PASS bullhead_rpd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``
   * - RTL
     - as of commit c4f81ee (the reset and crossing fix after RTL freeze)
   * - Outline
     - 3,740 x 1,870 um, 6.994 mm2

Building the release
--------------------

From a fresh clone, ``make signoff`` builds the cell list, synthesis and every
layout stage, runs the sign-off command and the project's own checks on the
same layout, and prints one summary. ``make handoff`` then writes the views of
that layout into ``build/handoff/`` and reads each one back. It refuses a
layout that the sign-off run did not judge.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - View
     - In ``build/handoff/``
   * - GDS
     - the merged stream of the block
   * - LEF
     - the abstract: size, pins on their edges and layers, obstructions on met1
       to met4, and the met5 straps as supply pins
   * - Liberty
     - a timing model per mode (func and shift) at ss_100C_1v60, tt_025C_1v80
       and ff_n40C_1v95, each corner written in a session of its own
   * - Netlist
     - the routed Verilog with and without the physical cells
   * - SPEF
     - one per corner of extraction
   * - SDC
     - one per mode, standing alone, with every port delay a number
   * - Database and reports
     - the routed DEF and database, the sign-off run's worst paths per mode
       and corner, the fast-corner hold report, and the IR drop maps and
       figures
   * - Cell list
     - the yield-approved list, the requirements' removal rules mapped to what
       ``scripts/cell_list.py`` removes, and the master check of the final DEF
       and GDS
   * - Manifest
     - the commit, the sign-off verdict line and a checksum of each file

Release 1.0: what was closed
----------------------------

Sign-off: SIGNOFF PASS, 28 checks passed, with setup +1.413 ns and hold
+0.053 ns over both modes at the three corners, 306.1 mW on the workload, IR drop
0.59% on VDD and 0.55% on VSS, coverage of every line and branch, and the mutant
bars met (three survivors listed below). The lock check reads not applicable in
a fresh clone, which has no locked limits beside it.

Own checks on the same layout, each seen to fail on a bad input: the reset and
crossing bench, the scan shift through all eight chains, the four-state run,
the routed netlist's equivalence with its check of dropped cells, the clock
report, the SRAM path report, the routing gate, the master check on the final
DEF and GDS, and the floorplan check. The clock report and the routing gate
pass only on the rows listed below.

Hand-off: ``make handoff`` wrote 82 files and read back the LEF, the six
Liberty models and the six SDC files without a failure. Its manifest marks the
commit as changed, because ``--record`` had rewritten ``runs/signoff.csv`` in
the clone; that file is committed after the run.

Release 1.0: open items
-----------------------

Every row of ``signoff/pending`` stood as below on commit 28e638a, with its
figure and reason. None of them is a sign-off check. The first six are the project's own targets that the layout misses; the rest are weaknesses of the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Figure and reason
   * - ``clock-tree/func-slow-clk/register-skew``
     - the routed tree spreads clk's registers over 0.264 ns at the slow corner
       (0.150 typical, 0.102 fast), over the 0.2 ns that the tree is built to;
       the routed trunks detour round the plane memories and the builder's
       estimate misses that spread, and at this placement the tree without a
       non-default rule (run 010) still misses; setup and hold pass in every
       mode and corner
   * - ``clock-tree/shift-slow-clk/register-skew``
     - 0.320 ns at the slow corner in the shift mode, where the pclk registers
       join clk's tree through the test clock mux; cause as clock-tree/func-
       slow-clk/register-skew
   * - ``routing-gate/before-detailed-routing/edges-into-the-held-back-share``
     - global routing ends with 71 gcell edges into the router's held-back
       share; they gather at the mouth west of the queue, where about 168 read-
       data nets of the queue and banks cross a 62 um channel, and at the plane
       memories' west corners and port 0 edges. Balanced plane memory edges cut
       them from 166 (run 010); more router rounds, incremental passes, a lower
       queue and placement seeds did not reach zero. Detailed routing then ends
       with no violation
   * - ``routing-gate/before-detailed-routing/edges-over-the-full-track-count``
     - 5 of those edges are over the full track count by the gate's count,
       which takes every layer's held-back share as the least one (10%);
       detailed routing ends with no violation (run 010)
   * - ``clock-tree/func-slow-clk/SRAM-clock-spread``
     - the 26 SRAM clock pins spread over 0.261 ns at the slow corner, over the
       0.2 ns tree target; 0.132 ns typical and 0.084 ns fast, and every path
       into and out of the macros passes (make flow-sram-paths)
   * - ``clock-tree/shift-slow-clk/SRAM-clock-spread``
     - as clock-tree/func-slow-clk/SRAM-clock-spread: the shift mode runs the
       same tree
   * - ``flat-timing``
     - the design is flat, so no timing across a hierarchy is needed; the flow
       times the routed layout at both corners in its finishing stage
   * - ``master-check-netlist``
     - read as a netlist, the master check cannot tell a drive-16 clock buffer
       behind a lane gate from a data buffer; the DEF form, which marks clock
       nets, is the binding one
   * - ``mutant-survivors``
     - ring_arbiter.sv:27 (reader service order), apb_registers.sv:97 (pslverr
       outside the access phase) and segment_loader.sv:72 (ring start word)
       survive; the specification leaves each free
   * - ``t814-clause-numbers``
     - the specification cites the T.814 SigProp and MagRef procedures by
       clause title; the clause numbers were not checked against a copy of the
       standard
   * - ``four-state-netlist-selftest``
     - the four-state self-test removes a reset in the RTL only; the same fault
       made by hand in a copy of the netlist passed, because the gate logic
       clears that flop at the first clock during reset
   * - ``scan-shift-race``
     - the scan shift simulation puts a unit delay on flop outputs to keep a
       zero-delay clock tree from racing; the race never showed on this
       netlist, so the remedy was not seen curing a failure
   * - ``equivalence-open-buffers``
     - the routed-netlist equivalence lets 52 buffers with no output connection
       pass, the loads that antenna repair hangs on long nets; the checker
       ignores a cell with an open output, so the dropped-cell check names them
       and allows only buffers there
   * - ``bench-stall-reach``
     - the bench fails on a data beat held while its lane ready bit is high,
       but stops checking after any beat is taken with its lane bit low until
       the next clk reset, checks no descriptor beat held while the queue has
       room, and excuses a full queue by a count that can only over-excuse;
       lane ready bits up to 2 cycles late break no rule and are not caught
   * - ``bench-lanes-outside-signoff``
     - the LANES = 3 and 6 runs (runahead, random twice, small, errors) run in
       Verilator outside the sign-off command, so its coverage and mutant
       checks do not count them; LANES = 4 is not run
   * - ``reset-domain-unchecked``
     - no check here judges reset-domain crossings; the pclk domain was rebuilt
       so that presetn alone resets its registers and rst_n reaches it as
       synchronized data (review finding R21), which was read in the RTL, not
       proved by a tool
   * - ``reset-window-selftest``
     - the reset benches poll every 3 APB clock cycles, so no self-test sits at
       the 640 ns edge of the first-access window, and only the reset bench,
       not test=resets, has a permanent self-test for it
