Run 032: the idle test at three lanes
======================================

The three-lane level of release 3.0 (``bullhead_rpd_3lane``) sets the lane
count through the ``RPD_LANES`` define, which the top and the bench both read
and which is 5 where none is given. Its design description
(``designs/bullhead_rpd_3lane.json``) sets ``RPD_LANES=3`` for the design and
for the bench, so the bench still overrides no parameter of the design. The
Verilator runs at other lane counts (``make bench-lanes``) pass the define
instead of editing a copy of the bench.

Cause
-----

Before the change, at commit c07da92, the idle test failed at three lanes and
passed at four, five and six::

    BENCH FAIL idle: STATUS 00000001 with six zero beats held back by m_axis_tready, expected 00000005 (cycle 22110, 184241.942 ns)

The fault is in the bench. The test sends three faulty blocks and expects
DESC_RANGE (bit 0) from blocks 1 and 2 and ROTATION (bit 2) from block 3,
whose descriptor it sends with TDEST 0. ROTATION is set for a TDEST below
LANES other than n mod LANES, and 3 mod LANES is 0 at three lanes, so block 3
is a legal 1x1 block there. It still goes out as one zero beat, since its
segment bit is 0, and the array reports only DESC_RANGE, as the interface
document (section "Errors") and the reference model require. The RTL was not
at fault and is not changed, apart from the define.

Fix
---

Block 3's descriptor now carries TDEST 1 where 3 mod LANES is 0, and TDEST 0
otherwise, so the five-lane stimulus is exactly as before. The count test's
budget was also set for five lanes. Each lane takes about 33 cycles a 1x1
block, so the test's 65,600 blocks need about 722,000 cycles at three lanes,
and 600,000 were allowed. The budget is now 3,000,000 / LANES cycles, which is
600,000 at five lanes.

The bench takes its cases from ``tests/cases`` at five lanes and from
``tests/cases/lanesN`` otherwise. The three-lane cases are written by the
model with ``make cases-lanes3`` (``model/gen_cases.py --lanes 3``) from the
five-lane seeds. Their expected output beats and ``meta.hex`` equal the
five-lane ones byte for byte, and only ``in.hex`` differs, since TDEST and the
sending order follow the lane count. The nine locked case folders are
unchanged.

Results
-------

.. list-table:: Idle test, ``scripts/verilate_lanes.sh OUT LANES +test=resets,idle``
   :header-rows: 1

   * - LANES
     - Commit c07da92 (bench copy with ``-GLANES``)
     - This change (``-DRPD_LANES``)
   * - 3
     - fails, STATUS 00000001 where 00000005 is expected
     - passes, ID 52500203
   * - 4
     - passes
     - passes, with runahead, random twice, small and errors
   * - 5
     - passes
     - passes, log equal line for line
   * - 6
     - passes
     - passes, with runahead, random twice, small and errors

.. list-table:: Sign-off bench, coverage and mutants
   :header-rows: 1

   * - Figure
     - Five lanes, c07da92 (run 030 for coverage and mutants)
     - Five lanes, this change
     - Three lanes, this change
   * - Runs passed
     - 12 of 12
     - 12 of 12, every log equal but for the simulator's timing lines
     - 12 of 12
   * - Block time (cycles)
     - 1,033
     - 1,033
     - 1,033
   * - Throughput (Msamples/s)
     - 2,379.2
     - 2,379.2
     - 1,427.5
   * - Workload run (cycles)
     - 14,216
     - 14,216
     - 22,343
   * - Lines, branches (%)
     - 100, 99.8
     - 100, 99.8 (484 of 485)
     - 100, 100 (1,052 and 485)
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

The five-lane figures come from ``signoff run signoff/bullhead_rpd.toml --only
lock,design,bench`` (``build/signoff/h1_five``) and the same with coverage and
mutants (``h1_five_mutants``), against commit c07da92's bench in an export of
that commit (``h1_five_head``). The three-lane figures come from ``signoff run
signoff/bullhead_rpd_3lane.toml`` with the same checks (``h1_three`` and
``h1_three_mutants``)::

    PASS  bench        16 of 16 items passed, 39 s
    figures: bench_block_cycles=1033 bench_msamples_per_s=1427.5 bench_cycles=22343
    pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

``make bench-lanes`` then passed its six runs, the idle test now among them,
at LANES = 3, 4 and 6, and ``make bench-stall-selftest`` still failed its
copy with late lane ready bits on the held beat, as it must.

The simulator, whose run script now passes the defines of the design
description too, ran all twelve runs at three and at five lanes and printed
the same three figures at each.

The three-lane draw leaves five survivors. Three are the five-lane ones
(``clock_gate.sv:9``, ``ring_arbiter.sv:27``, ``apb_registers.sv:97``). The
other two change nothing at the ports as read in the RTL, so no test was
added for them. ``column_decoder.sv:203`` (the window's take condition stuck
at 1) lets the SigProp window take chunks after a block's last column, which
the next start clears, and the forward reader's extra ring reads stop when
the slot is released. ``plane_loader.sv:122`` (the lower rows' shift
condition stuck at 1) shifts rows that hold only zeros between writes. Both
are listed in ``signoff/pending``.

The define leaves the five-lane netlist as it was. Synthesis of the changed
RTL (``make synth SYNTH_DIR=build/runs032/synth5``) wrote 62,747 cells, and
the netlist equals release 2.1's byte for byte (SHA-256 edaf5058...), so the
equivalence step was not needed.

Not checked here
----------------

The gate-level simulation, synthesis and layout of the three-lane level were
not run, nor the five-lane routed DEF, which the level's flow and CI build.
The two new survivors are judged by reading the RTL, not by a proof. The
idle test's six IDLE faults (``signoff/pending``, idle-gaps-main-bench) were
not tried at three lanes.
