Bullhead-RPD design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each row below
is a case that the plan failed, the fix that the plan now carries, and the test
or run that covers the fix. Rows R14 to R18 come from a second review of the
fixed plan. Rows R20 to R22 come from the reset and crossing bench, which was
written after the RTL. Rows F1 to F4 come from the review of the release 1.1
floorplan direction, and rows V1 to V9 from a review of the new floorplan
section of the specification, held before any layout run of it. Rows E1 to E5
come from the review of the release 1.2 ECO plan in the architecture, and rows
EC1 to EC12 from an independent review of the ECO plan as first written, before
the ECO stage was run for the release. Rows S1 to S6 come from the review of
the 120 MHz grade for release 2.0, rows P1 to P3 from the review of the
power recovery for release 2.1, rows T1 to T3 from the review of the
fixed-depth clock tree planned for release 2.2, and rows D1 to D4 from the
review of the three-lane level of release 3.0. Each of the four has a section
of its own below. A test named here covers the row once it passes. The tables do not record results.

The tests of rows E1 to E5 and EC1 to EC12 (the ``eco-*`` targets and the ECO's
sign-off configuration) belong to release 1.2's ECO on release 1.1's layout.
They left the head with that ECO and run at commit 1ad6761 (``make
earlier-release COMMIT=1ad6761 RELEASE=1.2``). The release 1.2 function that
they guard (IDLE and ID) is now in the RTL and is tested by the locked bench and
the reset and crossing bench.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Sign bits were taken right after each new significant sample, but T.814
       takes a group's significance bits first and its sign bits after. With
       only the row above significant at column 0 and SigProp bits 1,0,0,0,1,
       two samples came out wrong and every later bit of the block shifted.
     - Bit order as in T.814, with signs per group of four columns, a window of
       at least 24 bits realigned by up to 32 a group, and the reverse
       unstuffing for MagRef. The specification gives the worked example.
     - bench run test=directed (its first block is the example), bench run
       test=random, bench run test=workload, model tests
   * - R2
     - High
     - A single ``s_axis_tready`` fell when any lane FIFO was full, so data sent
       ahead to a lane with no free plane half stopped every lane (1,268 to
       1,346 cycles a block against 1,064). Data of block 3 on lane 0 could also
       block block 0 on lane 1 for good.
     - A registered ready bit per lane (``s_axis_lane_ready``), data sent only
       to ready lanes, and TDEST fixed as the block number mod LANES.
     - bench run test=workload, with a sender that keeps the interface
       document only, reporting cycles per block per lane and the ready duty
       cycle
   * - R3
     - High
     - The completion pool released whole blocks. A 64 x 64 block beside four
       lanes of 8 x 8 blocks held 5 of its 8 pages with the pool empty, and
       nothing could drain.
     - The oldest block is read out as its words arrive, only the block order is
       kept, and two pages stay reserved for the oldest block.
     - bench run test=mixed, with a long stall of ``m_axis_tready`` and a
       deadlock watchdog
   * - R4
     - High
     - Lanes whose loading ended together started together. The four younger
       blocks then needed 1,024 words, the whole pool (928 words at peak and
       1,069 cycles a block in a cycle model).
     - Dispatch spaces the starts (now by the previous block's size, see R14).
     - bench run test=workload, which fails above 1,064 cycles between the
       starts of a lane's blocks and reports each lane's ready duty cycle
   * - R5
     - High
     - The 64-entry descriptor queue could fill while the oldest block's last
       data beat waited behind a descriptor beat, and the stream stopped for
       good.
     - A limit on descriptor run-ahead (now sender rule 4, see R16).
     - bench run test=runahead
   * - R6
     - High
     - A segment over 2 KB, a TDEST of 5 to 7, or a plane with no TLAST stopped
       the array or wrote into the plane half being decoded. The RTL and the
       netlist could also differ on an out-of-range TDEST.
     - Sticky error bits, the rest of the data dropped up to TLAST, and the
       block still sent out as zero beats.
     - bench run test=errors
   * - R7
     - Medium
     - A 128 x 32 code-block is legal in T.814, and the 64-bit line register held
       only half of the row above. The decode was silently wrong.
     - Widths and heights of 1 to 64 are supported, partial stripes included.
       Other descriptors set DESC_RANGE.
     - bench run test=errors (128 x 32), bench run test=directed (64 x 37,
       5 x 64 and the other boundary blocks)
   * - R8
     - Medium
     - After ``rst_n`` alone the ``clk`` copies of the control registers went to
       reset while the APB copies did not. An APB write during ``rst_n``
       completed although the logic behind it was in reset.
     - CTRL is sent again when either domain leaves reset, accesses to the
       ``clk`` side in reset end with ``pslverr``, each reset lasts at least a
       handshake round trip, and ``test_mode`` changes only with both resets
       asserted.
     - bench run test=resets,idle, bench run test=apb
   * - R9
     - High
     - Once mirrored, the plane memory's write pins (``din0``, ``wmask0``,
       ``addr0[2:0]``) faced north, and the plan put that face against the die
       edge.
     - A 40 um channel north of each plane memory carries the write bus, brought
       up the column beside it. Since R19 the ring stands at the north edge
       instead, and the same channel serves the ring's port 0.
     - floorplan check, and a global route with no open on those nets
   * - R10
     - High
     - Five segment rings of 683.1 um with pins on both sides need 3,625.5 um
       with 35 um channels, more than the 3,600 um outline.
     - The first outline is 3,700 x 1,850 um, with lane slices of about 735 um.
       The outline at RTL freeze is 3,740 x 1,870 um, with ring channels of
       50.7 um.
     - floorplan check, signoff run --early on the first placed database, the
       whole sign-off run of the routed layout
   * - R11
     - Medium
     - With utilization counted as cells, taps and macros over the core, 3.20
       mm2 of macros and 0.7 to 0.9 mm2 of cells need 7.05 to 7.41 mm2 at 56%,
       over the 7 mm2 cap.
     - The cap wins. The outline is a 2:1 rectangle just under 7 mm2 (3,740 x
       1,870 um, 6.99 mm2) and the starting utilization is reported as
       measured.
     - floorplan check, the goals of the sign-off run, with the utilization
       figure at RTL freeze in the README
   * - R12
     - Medium
     - No listed cell drives an SRAM address or mask pin within its 0.04 ns
       limit at the slow corner (``buf_8`` gives 44 ps into 6.9 fF). This
       affects 279 pins.
     - Those pins are held to the SDC's transition limit as macro pins, and
       their last drivers are placed beside them.
     - slew check filtered to SRAM pins, at the slow corner on the routed
       database
   * - R13
     - High
     - The loop budget was stated as 8 ns. Recomputed, it is about 7.6 ns, and a
       per-sample chain with the sign read inside it came to about 8.7 ns.
     - The budget is 7.6 ns, the sign read leaves the chain (R1), and later
       samples are computed for both outcomes of earlier ones.
     - synthesis of the column decoder alone at the slow corner, then placed
       timing of the whole design
   * - R14
     - High
     - A fixed start spacing of 1,024 / LANES cycles cut the throughput for
       32 x 32 blocks to about a quarter.
     - The spacing is the previous block's stripe-column count, W x ceil(H/4),
       divided by LANES.
     - bench run test=small
   * - R15
     - High
     - One ready bit serves both kinds of data, so a legal sender that sent
       several segments ahead of a lane's plane 0 filled the segment FIFO and
       hung the array.
     - Sender rule 3: a lane's plane and segment of one block are sent whole
       before any data of that lane's next block.
     - the testbench's sender keeps rule 3, bench run test=directed
   * - R16
     - High
     - The run-ahead limit of 64 - 2 x LANES descriptors still let the queue
       fill when idle lanes took data ahead of a slow block 0.
     - Sender rule 4: the descriptor of block n is sent only when n is at most
       63 blocks past the oldest block whose data is not all sent.
     - bench run test=runahead
   * - R17
     - Medium
     - No timing mode covered scan capture, where the ``pclk`` domain runs on
       ``clk`` and the paths between the domains become synchronous.
     - The shift mode leaves ``scan_en`` free, so capture paths between the
       domains are timed for setup and hold at both corners and repaired.
     - the shift-mode timing runs at the slow and fast corners
   * - R18
     - High
     - Error recovery stopped at the first TLAST, so the rest of a faulty
       block's data was taken as the lane's next block and every later segment
       of that lane shifted.
     - Both the plane and the segment of a faulty block are consumed to their
       own TLASTs.
     - bench run test=errors, which checks the next blocks of each faulty
       block's lane
   * - R19
     - High
     - With each segment ring under its lane logic, the rings blocked met1 to
       met4 across the middle of the die, and about 750 nets a slice had to pass
       the ring row through 44 um channels. Global routing of the first placed
       layout overflowed by 25,760 tracks, all in the ring row (211% at worst).
     - The slice order is swapped. The plane memory stands on the loader strip
       with port 0 facing the loaders and port 1 the lane logic, and the ring is
       mirrored at the north edge with port 1 facing the lane logic and port 0 a
       40 um north channel. Only the ring buses and the north pins cross the
       ring row.
     - the congestion estimate (global route of the placed layout), the
       floorplan check
   * - R20
     - High
     - ``rst_n`` asserted while a CTRL write or STATUS clear was crossing: the
       ``clk`` side took the request after release, the APB side never sent
       CTRL again, and CTRL, STATUS and BLOCKS answered with ``pslverr`` until
       ``presetn`` (35 of 2,753 cases of the reset bench). The old clear also
       reached the ``clk`` domain after release, hidden only because an error
       raised at the same edge wins.
     - The receiving half of each handshake delivers only a request that rose
       after its own reset ended, counting its synchronizer from the second
       edge after release. The sending half takes no data while in reset. The
       APB side sends CTRL again whenever the ``clk`` side comes back.
     - ``make reset-test`` (every cycle of each transfer between the clocks,
       each reset alone and both, from random start states, with a watch on
       both crossing outputs) and ``make reset-test-selftest``
   * - R21
     - Medium
     - ``u_apb.clk_side_alive`` was cleared asynchronously by ``rst_n``'s own
       synchronizer in ``pclk`` and sampled by registers that only ``presetn``
       resets (``pslverr``, ``prdata``, ``delivered``). An assertion of
       ``rst_n`` near a ``pclk`` edge could leave them metastable, and a read
       could return neither 0 with ``pslverr`` nor the value. RTL simulation
       has no metastability: 400 cases stepping ``rst_n``'s edges by 1 ns
       across accesses passed before and after the fix.
     - ``rst_n`` reaches the ``pclk`` domain as data through a 2-flop
       synchronizer, and every ``pclk`` register is reset by ``presetn`` alone.
       Accesses that complete at the fifth ``pclk`` edge after ``rst_n`` is
       asserted or later are refused, as the interface document states.
     - the reset bench's window cases (``rst_n`` 1 to 80 ns before an access,
       and one access in the window in every sweep case), the sign-off
       crossings check
   * - R22
     - Medium
     - With R20's fix, ``presetn`` released while a snapshot request is up
       takes up to 582.8 ns before CTRL, STATUS and BLOCKS answer, beyond the
       16 ``pclk`` cycles that the interface document allowed (the bench saw
       up to 520 ns).
     - The window is 32 cycles of the APB clock (640 ns), derived step by step
       in the interface document.
     - ``make reset-test``, bench run test=resets,idle
   * - F1
     - High
     - Moving ``clk`` and ``pclk`` to the middle of the south edge breaks the
       pin sides of the requirements and leaves each lane a clock branch of
       about 890 um up its column past the plane memory's south-west corner,
       where run 010 found gate edges in every trial.
     - Clock pins stay north. A root buffer under the pin, a trunk down ring
       channel 2 and a spine buffer in the loader strip are placed by the
       floorplan and kept; the builder grows the tree from the spine. The
       plane memory hangs under its ring, so no lane logic wraps its corners.
     - clock report at the slow corner in both modes on the routed layout,
       floorplan check (run 012)
   * - F2
     - Medium
     - A non-default rule on the trunk that the builder does not price made
       registers arrive up to 0.06 ns early (run 010, T0), and double width and
       spacing gave 0.321 ns (T2). The shift mode adds the spread of the
       ``pclk`` registers behind the test clock mux (0.320 against 0.264 ns in
       run 011).
     - No non-default rule on the trunk. The builder balances the test clock
       mux's ``clk`` input against the ``pclk`` subtree behind it.
     - clock report in the shift mode at the slow corner, register skew
       within 0.2 ns in both modes (run 012)
   * - F3
     - High
     - Plain or reset spare flops kept out of the chains stop the scan swap,
       fail the scan shift and floorplan checks, and a used spare would be a
       functional flop on no chain.
     - Spare flops are scan flops on ``clk`` with their data input tied,
       stitched like every other flop. The integration notes give the new
       chain lengths.
     - ``make scan-shift``, floorplan check, master check, the equivalence's
       dropped-cell check naming ``spare_*`` (run 012)
   * - F4
     - High
     - Moving the ``m_axis`` pins about 1,137 um east under the banks would
       leave each of the 67 nets more than 1.1 mm of chip wire across the
       abutment, where the outputs are signed off at 10 fF.
     - Stream pins stay where release 1.0 put them. The banks move west to
       the ``m_axis`` pins with their read ports facing them.
     - routing gate at placement seeds 1 to 3, pin table against release
       1.0's, output port budget in the sign-off run (run 012)
   * - V1
     - Medium
     - The pin table counted 150 ``s_axis`` inputs where the interface has
       151 (128 + 16 + 2 + 3 + 1 + 1), so the edge totals did not add up.
     - Pin table corrected to 151 inputs.
     - floorplan check (pins placed and on their edges), ``make pin-table``
   * - V2
     - Medium
     - The loaders "under the plane memory" had 455 x 386 um, 63% full before
       repair and about 80% after, while the lane column stood at 47%.
     - The loader region spans the whole slice (733.8 x 366 um, about 41%).
       The specification gives each region's size.
     - global placement and routing gate at seeds 1 to 3 (run 012)
   * - V3
     - Medium
     - The band under the banks, 56.6 um, carried 82 nets on 166 tracks
       (49%) before the output registers and their repair buffers, against the
       stated 40%.
     - Tried: banks raised to 70 um, band 70.4 um (run 012, trial T1). The
       congestion of that trial lay over the banks, not under them, and the
       committed floorplan keeps the banks 50 um up (band 56.6 um, 49%). No
       gcell edge under the banks overflowed at seeds 1 to 3.
     - routing gate at seeds 1 to 3 (run 012)
   * - V4
     - Low
     - Pins missing from the channel table: the queue's read address bits 1
       to 3 and read select on its east face and bits 4 to 7 on its south face,
       ten write pins on the even bank's west face, three plane read address
       bits on the plane memory's north face.
     - Channel table completed. A strip of 35 um along the queue's east face
       is kept free of logic. The even bank is now turned, so its write pins
       face the gap between the banks.
     - routing gate at seeds 1 to 3 (run 012)
   * - V5
     - Low
     - On one 141 um grid the lane columns, bounded by skipped grid points
       over the memories and channels, have points 133 um from any group, and
       about 37 groups fell into the empty east end of the south band.
     - The east end is kept free of logic, so no group stands there. A grid
       point on a macro or channel moves up to 60 um to a clear place. The
       floorplan check reports the share of logic cells within 100 um of a
       group.
     - spare coverage figure of run 012
   * - V6
     - Low
     - Ring channel 2 was said to carry no plane memory pins, but plane 2's
       port 0 pins (``clk0``, ``csb0``, ``web0`` among them) face it.
     - Text corrected. The trunk is one net among the 67 of the channel.
     - routing gate, clock report (run 012)
   * - V7
     - Low
     - The plane memory's top edge covered 71% of a grid row in the channel
       to the ring, where the read data of both memories turns into the lane
       column, leaving 5 full rows.
     - Tried: the top edge on a grid line (run 012, trial T1). The bottom
       edge then covered 70% of a row beside the loaders' dense rows, so the
       committed floorplan keeps the bottom edge on a grid line and the
       channel to the ring keeps 5 full rows (about 100 tracks) for its 43
       nets. Both choices leave a few vertical edges at the plane memories'
       south-east corners at some seeds.
     - routing gate at seeds 1 to 3 (run 012)
   * - V8
     - Low
     - The utilization figures predated RTL freeze (58% to 61%) where release
       1.0 measured 62.8%.
     - Figures restated from release 1.0's routed layout.
     - sign-off utilization figure (run 012)
   * - V9
     - Low
     - Spare cells have open outputs although every RTL cell serves the
       function, the tie wording contradicted the stitched spare flops, and
       the plane memories' and the queue's orientations were not stated.
     - The specification names the spares as layout cells outside the RTL
       with their reason, corrects the wording and states every orientation.
     - structure check's allow list, dropped-cell check (run 012)
   * - E1
     - High
     - The holding bit is a spare flop that the 1.1 crossing entries do not
       match, so the new crossing is unlisted, and the design file and the
       equivalence read the unpatched RTL, so the 1.2 netlist is compared with
       1.1's RTL.
     - The ECO has its own design file on the patched copy, read by its sign-
       off configuration and by the routed-netlist equivalence. Its crossing
       table names both spare flops, whose names the fixed order of the ECO
       stage keeps.
     - ECO sign-off crossings, equiv and rtl; make eco-equivalence-final (CI)
   * - E2
     - High
     - make signoff rebuilds 1.1 and takes the rebuild as the frozen start, so
       a rebuild at another seed or thread count would pass against itself
       while its masks no longer match the released ones.
     - A committed fingerprint of release 1.1's layout is checked before any
       edit; the rebuild runs at the committed seed and thread count.
     - make eco-fingerprint (CI), eco-fingerprint-selftest (CI), the seed 2
       start refused in run 014
   * - E3
     - Medium
     - One snapshot, or the 320 ns figure, understates IDLE's lag when the last
       descriptor is accepted just after a snapshot was taken.
     - The interface derives the lag as IDLE's pipeline, the round trip and one
       crossing, and gives 22 pclk cycles.
     - reset bench worst-phase lag search, bench run test=resets,idle and its
       passive check
   * - E4
     - Medium
     - A BUSY bit would read 0, "safe to reset", on every read that completes
       with pslverr and on release 1.1.
     - The bit is IDLE, 1 only when the array is empty, so reads without a
       value and release 1.1 read "not idle".
     - reset bench IDLE polls across rst_n alone, presetn alone and the window
       before CTRL is sent again
   * - E5
     - Medium
     - The capture flop's chain links were timed with both ends on one clk
       leaf, and its shift-mode clock through the test clock mux can land
       anywhere in the register spread.
     - The links are timed at the fast corner in the shift mode after the move.
     - ECO sign-off slack, shift mode, fast corner; make eco-scan-shift
   * - EC1
     - High
     - The combinational idle tree across the 3.74 mm die needed about 14 ns at
       the slow corner against 9.5 ns, and unequal arrival of its terms could
       let IDLE read 1 for a cycle with a block inside.
     - Two register stages, the same for every part; the holding flop placed by
       the ECO stage; spare buffers on every run over 150 um.
     - ECO stage timing and limits reports, ECO sign-off slack and electrical
       (run 014)
   * - EC2
     - High
     - The fingerprint covered placement only, so a rebuild with other wiring
       would pass.
     - The fingerprint also hashes pins, connections and the wiring of each
       layer. Two independent rebuilds of 1.1 gave byte-identical DEF.
     - eco-fingerprint-selftest (a moved cell, a turned cell, a moved wire),
       run 014
   * - EC3
     - High
     - A plain incremental route rerouted 50 to 70 other nets, clock nets among
       them, and the list of unchanged layers would follow the result.
     - Only the changed nets are routed, on met1 to met3, with every other net
       held as special wiring; the frozen layers are fixed beforehand (via4
       and met5: five nets that gained a tap lose their via3 and met4 pieces).
     - ECO wiring check and eco-wiring-selftest (CI), ECO sign-off frozen
   * - EC4
     - Medium
     - No run had shown a bit-identical rebuild of 1.1.
     - 1.1 was rebuilt from scratch in a second worktree at 8 threads and
       compared with the CI rebuild.
     - run 014 (identical DEF); the fingerprint in every ECO run
   * - EC5
     - Medium
     - The plan named no mask list, and every spare output needs a new mcon
       cut.
     - The specification lists the changed masks (li1 landings, mcon, met1 to
       met3 and their vias).
     - ECO sign-off frozen with via4 and met5 held
   * - EC6
     - Medium
     - The capture flop's functional D path crosses from clk leaves to the APB
       tree, which needed hold repair in 1.1.
     - Timed at the fast corner in both modes after the ECO.
     - ECO sign-off slack (hold) in both modes
   * - EC7
     - Medium
     - Long ECO nets into small gates risk antenna violations that only diodes
       would cure.
     - Runs are cut by spare buffers, and the router cures antennas with
       jumpers only.
     - ECO stage antenna check, ECO sign-off antenna and frozen base_layers
   * - EC8
     - Medium
     - Mutants of the new lines survive unless a test holds work in one place
       only.
     - Bench cases with work in one place each, and a passive check on every
       STATUS read.
     - ECO sign-off mutants; survivors listed in signoff/pending
   * - EC9
     - Low
     - CI was already at 30 minutes.
     - The ECO adds about 6 minutes; both parts stay in CI.
     - CI step times (run 014)
   * - EC10
     - Low
     - The lag bound's terms and range were unstated.
     - The interface gives each term, the stage count and the clock range.
     - interface document, section Idle
   * - EC11
     - Low
     - IDLE can stay 0 forever with stray data, a plane without TLAST, or
       queued work with enable low.
     - The interface lists these states and asks for a poll time-out.
     - bench run test=resets,idle (stray data released by a descriptor or
       rst_n)
   * - EC12
     - Low
     - The mapping takes existing nets by generated names that nothing checks.
     - The fingerprint's connection hash fixes every net's pins before the
       edit, and the routed-netlist equivalence proves the result against the
       patched RTL.
     - make eco-fingerprint and eco-equivalence-final (CI)

Speed grade for release 2.0
---------------------------

The plan for the 120 MHz grade was reviewed against the requirements, the
locked limits and release 1.2's specification, interface, integration notes,
RTL and runs 011 to 015, before any layout run of the grade. The streams'
internal shares, the half cycle of 4.167 ns for read data, the throughput goal,
the IDLE lag, the 320 ns reset minimum, IR drop and utilization were checked
with no fault found.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - High
     - The plan put a register beside port 0 of each plane memory. The write
       address and enable already come from flops, and only ``din0`` has logic
       ahead of it (the lane FIFO's 8:1 head mux over 129 bits, then a 32:1
       column select). A register there takes the same logic on its D pin,
       cuts no wire because the loaders sit under the port, and trades the
       macro's 0.103 ns setup for a scan flop's, so the class stays about 0.5
       to 0.8 ns short at 8.333 ns.
     - The logic leaves the write cycle. The lower two rows load into shift
       registers when the stripe's write starts, as the upper rows do (about
       128 flops a lane), so ``din0`` comes only from flops.
     - placed and routed slow-corner paths into ``din0`` of every plane
       memory, in run 016 (before) and run 018 (after)
   * - S2
     - High
     - The plan called the grade a drop-in. Cutting the insertion delay from
       about 2.06 to 1.1 ns at the fast corner (about 5.6 to 3 ns at the slow
       corner) makes a chip balanced for release 1.2 clock the block about
       0.96 ns early, so the 72 stream outputs change about 0.66 ns before the
       merge block's edge and the inputs lose most of their share. The new
       registers lengthen the chains that release 1.2's patterns shift, and
       release 1.2's 34-cycle reset is 283 ns at 8.333 ns, under the 320 ns
       minimum.
     - Pin- and footprint-compatible, not a drop-in. The integration notes
       give the insertion delay at each corner, the new chain length and the
       reset as 39 ``clk`` cycles, and ask the chip to rebalance its tree and
       generate its scan patterns again.
     - the integration notes against the clock report and the scan shift of
       the release run, the reset bench at 8.333 ns (``make reset-test``, 39
       cycles)
   * - S3
     - Medium
     - The plan gave every SRAM path half a cycle, but only read data out of a
       macro has it. Address, enable and write data are taken at the rising
       edge. The ring's write data falls from +1.37 ns to about +0.18 ns at
       8.333 ns, so its 0.103 ns typical setup may grow only to about 0.28 ns
       before it fails.
     - Paths into a macro count as full-cycle. The segment loader registers
       the ring's write enable, address and data. The specification's macro
       margin table is restated for 8.333 ns.
     - ``make flow-sram-paths`` at both corners on the release layout, and the
       restated margin table
   * - S4
     - Low
     - The plan gave the column loop about 6.5 ns of logic. From the
       specification's budget table, 8.333 - 0.286 - 0.080 - 0.030 - 0.720 -
       0.460 = 6.757 ns, which is 6.44 ns after the 5% data derate.
     - The loop budget is 6.44 ns.
     - the column loop in run 016, +0.312 ns routed on 6.44 ns of logic budget
   * - S5
     - Low
     - ID still reads revision 2 on new base layers, so no register tells
       release 2.0 from release 1.2, although the chain and reset lengths
       differ.
     - No register change, because the grade keeps release 1.2's register map
       and behaviour. The parts are told apart by their hand-off views.
     - the release notes and the integration notes
   * - S6
     - Low
     - About 150 input registers join the west end under the descriptor queue
       (pins from x = 50 to 767 um, queue from 50 to 530 um), where run 012 saw
       over 90 gate edges when the input registers packed there.
     - The queue's place is judged again by the congestion map at the trial
       placement.
     - routing gate at placement seeds 1 to 3 (run 017)

Power recovery for release 2.1
------------------------------

The plan for release 2.1 gates the clocks of the register banks named by run
021's breakdown of release 2.0. The rows below come from its review.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - Low
     - Gates on the input interface's head, skid and reserve banks (150 flops
       each) would save nothing. Their enables are true in every idle cycle
       and with every beat that moves, so on the workload they load in every
       cycle, and their gates would stay on.
     - Only banks that the breakdown shows loading in under a quarter of the
       cycles get gates. The three banks keep their hold multiplexers.
     - run 021's bank table (head, skid and reserve at 100%)
   * - P2
     - Low
     - One-hot select registers for the entry gates would add 100 flops to the
       chains, and the plan's list of what the chip must redo left the chain
       lengths out.
     - Chain lengths are on the list, and the integration notes' chain table
       comes from the release run. The design decodes the write pointer
       instead, so the chains keep their flop count.
     - the scan shift through all eight chains on the release layout
       (run 025)
   * - P3
     - Low
     - The plan took a gate's enable as one AND gate fed by flops. It is the
       whole push cone, from the lane bus stage in the lane's own slice, and it
       must arrive before the gate's clock pin, which is reached earlier than
       the registers that launch it.
     - The plan states the cone, and the path class report times the enables
       in classes of their own.
     - the gate-enable classes of the trial's path class report (run 022)

Clock tree for release 2.2
--------------------------

The plan for release 2.2 builds the ``clk`` tree below release 2.1's trunk at a
fixed depth: a level cell at the sixth place and cluster buffers at the
seventh. The rows below come from its review. The tree was tried in run 027
and not kept, because its skew was far above release 2.1's at every seed. It was
taken out of the flow for release 3.0, and commit 220b206 holds it.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - High
     - A lane register would be six cells from the pin (root, spine, lane
       feed, lane gate, inner gate or level cell, cluster buffer), and so would
       a band-gated one, against seven for a strip register. About 4,850 lane
       flops and 550 band flops would end 0.3 to 0.6 ns early.
     - The lane gate drives two buffers beside it (T2), and the band entry
       gates hang on a feed on the band feed's output, so every kind of sink
       is seven cells from the pin. The specification gives the cells from the
       pin for each kind of sink.
     - the clock report's kinds section (cells from the pin and arrival for
       each kind of sink) on the trial placement and the routed trial at seeds
       1 to 3 (run 027), and on the routed release layout
   * - T2
     - High
     - A lane gate (``sdlclkp_4``) would drive 11 inner gates, the level cells
       of about 570 flops and 4 SRAM pins over 1 to 1.5 mm, about 0.15 to
       0.3 pF, with a slew of 0.69 to 1.34 ns against the 0.5 ns limit.
     - The lane gate drives only two ``clkbuf_16`` beside it, one for the
       strip's loaders and one for the column and its memories, each net under
       about 0.2 pF.
     - the clock report's slew at every tree pin, and the lane gates' load,
       slew and delay in the trial record (run 027)
   * - T3
     - Medium
     - The plan's 3.3 ns insertion left out the gate's own delay, so the
       11,350 entry-gated flops would arrive at 3.6 to 4.0 ns, and a 3.3 ns
       target would steer the sizing the wrong way.
     - Insertion is derived from the gated path, about 3.7 to 4.0 ns, and the
       buffered branches are sized up to the gated ones, never the reverse.
     - the clock report's insertion at the slow corner at seeds 1 to 3,
       against release 2.1's 4.09 to 4.77 ns (run 027)

Three-lane level for release 3.0
--------------------------------

Release 3.0 adds the level ``bullhead_rpd_3lane``: release 2.1's RTL at three
lanes, with nine SRAMs on a floorplan and outline of its own. The plan puts the
queue, dispatch and the two completion banks in a column at the west end, the
loader strip along the south edge, and three lane slices of release 2.1's
shape. The rows below come from its review.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - High
     - Release 2.1's tree method missed the 0.2 ns skew target at every seed
       (0.226 to 0.411 ns), and the west column's feed climbs about 1,000 um
       from the strip spine to the upper bank, the longest branch to pad
       against.
     - The west column's feed gets as many trunk cells as the strip's leaves,
       sized for its wire, not a pad. A skew miss is expected and is listed
       with its figure and cause; it holds no release back while setup and
       hold pass.
     - the clock report (register skew, SRAM spread, arrival and cells from
       the pin for each kind of sink) on the routed level at seeds 1 to 3,
       against release 2.1's (runs 036 and 037)
   * - D2
     - High
     - The ``s_axis`` pins lie under the queue, raised 62 um. About 95 input
       bits, the queue's port 0 bus and its port 1 address pins must leave
       that band sideways on about 91 met3 tracks, while the column had only
       40 um of height to spare.
     - The aspect is taken near 1.9 to leave height for the column, and the
       trial's congestion map at the entry sets the queue's height before the
       outline is fixed.
     - the congestion map and routing gate at the entry at seeds 1 to 3 on
       the trial placement, and the queue's height with its reason in the
       specification (runs 034 and 035)
   * - D3
     - Low
     - Read as release 1.0's slice, the ring's write bus would climb about
       905 um to port 0 on the ring's north face, and the plane's read data
       would leave its north face, away from the column.
     - None to the slice: release 2.1 as built has the ring at the north and
       the plane under it, with the same climb routed without violation. The
       plan states that the plane's read data leaves its north face into the
       channel under the ring and turns east to the column.
     - the ring channels' track use in the trial's congestion map against
       release 2.1's (run 035)
   * - D4
     - Medium
     - The bench's idle test fails at three lanes, so the bench or the RTL
       depends on the lane count. A fix in the shared RTL would change the
       five-lane netlist, and two layouts would carry release 2.1's name.
     - The bench was at fault. To set ROTATION it sent block 3 with TDEST 0,
       which at three lanes is block 3's own lane, so the RTL rightly gave
       DESC_RANGE alone. It now sends a TDEST other than 3 mod LANES, and the
       count test's budget follows the lane count. The RTL takes only the
       ``RPD_LANES`` define, and the five-lane netlist is release 2.1's byte
       for byte.
     - the idle test failing before and passing after at 3, 4, 5 and 6
       lanes, all twelve runs at three lanes in the level's sign-off
       configuration (run 032), and ``make release-def`` in CI
