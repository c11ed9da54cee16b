Run 039: block time with long segments and narrow blocks
========================================================

The bench's workload holds 64 x 64 blocks whose segments are all under 1 KB,
so it never showed what a lane does with longer segments or with narrow
blocks. This run measured both on the RTL of commit eb51737, which is release
2.1's RTL, in the bench's workload test built in Verilator at five and three
lanes, with ``clk`` at 9.523 ns and ``m_axis_tready`` always high. The cases
were written outside the repository by two short scripts on the model's case
writer, and are not committed, since they are not tests of the design:

::

    # 60 blocks of 64 x 64, every segment LENGTH bytes, sent as the workload is
    specs = [g.padded_block(generator, 64, 64, generator.uniform(0.25, 0.35), length)
             for _ in range(60)]
    g.write_case(f"{root}/len{length}", "workload", specs, generator, 5, 0, lanes)

    # 60 blocks of W x H with segments under 1 KB, and meta word 4 set to the
    # block count so that the workload test times them
    specs = [g.encoded_block(generator, width, height, generator.uniform(0.25, 0.35))
             for _ in range(60)]

Each run was ``bench +test=workload +cases=ROOT +period_ns=9.523``. The mean
period of a lane is LANES x 4,096 samples over the reported rate, and the
worst is the test's own ``block_cycles`` figure.

Long segments
-------------

A segment's ring words are freed only when its block ends, so while a block
is decoded the lane loads its next segment only into the space that the
current one leaves free. The rest loads after the decode, at one word a cycle.
The period should then be about 1,033 + (2 L - 2,048) / 4 cycles for L over
1,024, which the runs follow:

.. list-table:: 64 x 64 blocks, every segment L bytes
   :header-rows: 1

   * - L (bytes)
     - Five lanes, mean / worst (cycles)
     - Three lanes, mean / worst (cycles)
     - Estimate (cycles)
   * - 1,024
     - 1,033 / 1,033
     - 1,033 / 1,033
     - 1,033
   * - 1,152
     - 1,099 / 1,099
     - 1,099 / 1,099
     - 1,097
   * - 1,536
     - 1,291 / 1,291
     - 1,291 / 1,291
     - 1,289
   * - 2,048
     - 1,558 / 1,649
     - 1,547 / 1,547
     - 1,545

From 1,152 bytes on, the workload test fails its 1,064-cycle check, as it
must::

    FIGURE block_cycles 1649
    FIGURE msamples_per_s 1380.1
    BENCH FAIL workload: 1649 cycles between block starts on one lane, limit 1064 (cycle 20288, 193204.300 ns)

The five-lane run with 2 KB segments spreads wider than the three-lane one.
That spread was not traced. The specification now states that the block time holds while two successive
segments of a lane fit the ring together, and gives about 1,550 cycles for
2 KB segments.

Narrow blocks
-------------

The plane loader takes two cycles for a stripe's beats and 32 writes whatever
W, so a plane takes 34 x ceil(H/4) cycles to load. That bounds the period of
narrow blocks. Five lanes only:

.. list-table:: Blocks of one size, segments under 1 KB, five lanes
   :header-rows: 1

   * - W x H
     - Mean / worst (cycles)
     - W x ceil(H/4) + 40
     - 34 x ceil(H/4)
   * - 8 x 64
     - 544 / 544
     - 168
     - 544
   * - 16 x 38
     - 339 / 339
     - 200
     - 340
   * - 32 x 32
     - 272 / 272
     - 296
     - 272
   * - 33 x 64
     - 580.8 / 588
     - 568
     - 544
   * - 34 x 64
     - 585.7 / 596
     - 584
     - 544
   * - 36 x 64
     - 592.1 / 594
     - 616
     - 544
   * - 40 x 64
     - 649 / 649
     - 680
     - 544
   * - 48 x 64
     - 777 / 777
     - 808
     - 544
   * - 56 x 64
     - 905 / 905
     - 936
     - 544

Blocks of 36 columns or more meet W x ceil(H/4) + 40, and narrower ones run at
the plane load. At 33 and 34 columns, where load and decode take about the same
time, the worst period lies above both bounds (588 against 568, and 596 against
584). Where those cycles go was not traced. The specification gives the plane
load and these limits. The requirements' block time is for 64 x 64 blocks,
which meet it.

Not run
-------

The narrow blocks were not run at three lanes. No run mixed long segments
with narrow blocks, and none held ``m_axis_tready`` low. The RTL, the bench
and the cases in the repository are unchanged.
