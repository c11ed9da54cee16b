Run 014: the release 1.2 metal-only ECO
========================================

The ECO stage (``make eco-layout``) ran on release 1.1's final database, rebuilt
from commit b0cdb19's layout inputs, in about 45 trials of 30 to 100 seconds
each at 8 threads, until the committed mapping of commit 1ad6761. This record
gives what decided its shape. The sign-off of the result is run 015.

The start
---------

Release 1.1 was rebuilt twice from committed files, once by the clean-clone CI
check of 67bde8f and once from scratch in a second worktree, both at 8 threads
and placement seed 1. The two ``final.def`` files were byte-identical, so the
committed fingerprint (instances, pins, connections and the wiring of each
layer) is taken from that layout. A start laid out at placement seed 2 with the
same commit is refused before any edit::

    fingerprint: 10980 of sky130_fd_sc_hd__a22o_1, expected 11000
    fingerprint: FAIL, .../seed2/final.def is not the layout of eco/release_1_1.fingerprint

The logic difference
--------------------

Synthesis of the patched copy adds the holding and capture bits of the status
crossing, the nine IDLE registers and the IDLE logic, and changes the D logic of
``prdata[6]``, ``[8]`` and ``[9]``. The ECO maps it by hand (release notes,
section "How the ECO was made") onto 62 spare cells: 24 nor2, 11
nand2, 15 mux2, 12 flops, and one group's tie-high for ``prdata[8]``. Another
103 spare cells are repeaters: 75 buffers and 14 inverter pairs. 283 nets
changed pins, 65 of them lost one (tie nets, the old D nets of the read path
and the capture flop's old clock leaf).

What decided the shape
----------------------

The first mapping was one combinational tree from the lanes to a holding flop
beside the crossing. It missed setup by 6.07 ns at the slow corner: the run from
lane 4 to the crossing is 3.8 mm, and at the slow corner every spare gate and
600 um hop took 1.2 to 1.8 ns. The review (row EC1) showed that such a tree can
also read IDLE = 1 for a cycle while a block is inside. One register in each part
of the die, and a second on the way to the crossing, gave every part the same
two-cycle delay and cut the longest cycle to about 1.6 mm.

Timing was then met, but 36 to 88 pins broke the 0.5 ns slew limit. Spare cells
are size 2 at most, routed runs came out up to 2.5 times the straight distance,
and every tap on an existing net of a weak gate added 70 to 100 um to a net with
little to spare: the queue pointer compare's xor2 outputs went from 0.19 ns to
0.65 ns. In turn:

- the queue's term was taken from its write, read, fetch and head registers and
  dispatch's current descriptor, with a two-cycle filter, in place of the pointer
  compare;
- runs over 150 um got spare buffers, chosen ahead along the way;
- existing weak nets got the spare buffer nearest their driver as their only new
  load, before any long run took the buffers, and were tapped at a buffered copy
  near the load where one exists;
- nor2 and flop outputs kept a repeater of their own group;
- the holding flop moved to the west end, where the load enable and the capture
  bit are.

Each change moved the shortage of spares in crowded places elsewhere, so each
was judged by a whole run of the stage. The committed mapping has no pin over
the limit in the flow's extraction, and sign-off's electrical check passes.

The plain incremental route rerouted 50 to 70 other nets, two clock nets among
them, and touched met4. Routing only the changed nets, on met2 and met3 with
every other net held as special wiring, left every other net's wiring as it was.
Five nets that only gained a tap had met4 wires, and the router lays a changed net
anew below its top layer, so their via3 and met4 pieces are gone. Keeping them
by letting the detailed router use met4 put met4 wires on eight other nets, and
refusing taps on such nets put seven pins back over the slew limit, so the
frozen layers are via4 and met5.

Before and after
----------------

Sign-off's slack check (its own extraction), release 1.1's layout against
release 1.2's, worst slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Corner
     - Release 1.1
     - Release 1.2
   * - Setup, func
     - ss_100C_1v60
     - +0.731
     - +0.323
   * - Setup, func
     - tt_025C_1v80
     - +3.002
     - +3.000
   * - Setup, func
     - ff_n40C_1v95
     - +3.619
     - +3.621
   * - Setup, shift
     - ss_100C_1v60
     - +17.278
     - +17.281
   * - Setup, shift
     - tt_025C_1v80
     - +17.771
     - +17.773
   * - Setup, shift
     - ff_n40C_1v95
     - +17.944
     - +17.945
   * - Hold, func
     - ss_100C_1v60
     - +0.468
     - +0.466
   * - Hold, func
     - tt_025C_1v80
     - +0.252
     - +0.248
   * - Hold, func
     - ff_n40C_1v95
     - +0.152
     - +0.151
   * - Hold, shift
     - ss_100C_1v60
     - +0.468
     - +0.344
   * - Hold, shift
     - tt_025C_1v80
     - +0.252
     - +0.150
   * - Hold, shift
     - ff_n40C_1v95
     - +0.152
     - +0.082

Release 1.1's figures are from sign-off's slack check alone on its rebuilt
layout, release 1.2's from a partial run on the ECO layout; run 015 repeats
them in the whole run. The worst setup path of release 1.2 is an IDLE path at
the slow corner, and the shift mode's hold fell from +0.152 to +0.082 ns at the
fast corner, where the moved capture flop's scan link now runs between the
clk tree and the APB tree behind the test clock mux (finding E5). No hold
repair was needed. Figures of
the frozen check on release 1.2: cells added, removed, moved and resized 0, nets
rerouted 283, base layers, pins, pin order, outline and ports as at the start,
via4 and met5 unchanged, and via3 and met4 changed on the five nets above.

The flow's own clock report on the ECO layout moves by up to 5 ps against
release 1.1 (register skew 0.287 ns from 0.282, SRAM clock spread 0.280 from
0.276), and the queue's write clock joins the listed memory-skew misses at
0.202 ns. The routed-netlist equivalence against the patched copy passed, and its
dropped-cell check names only unused spares.

Not checked
-----------

The stage was run only on the release 1.1 start; its mapping is tied to that
start's names, which the fingerprint guarantees. Slews were read at the slow
corner only, where they are largest.
