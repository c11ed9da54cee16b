Run 040: lane period in three orders of a block's beats
=======================================================

Sender's rule 3 leaves the order of a block's plane and segment beats free, but
the bench's workload and run 039 sent each plane before its segment. This run
measured a lane's period in three orders on the RTL of commit 8905550, which is
release 2.1's RTL, in the bench's workload test built in Verilator at five and
three lanes, with ``clk`` at 8.333 ns and ``m_axis_tready`` always high. The
sender keeps every rule and sends whenever a lane bit allows, so the input is
never idle by choice.

The cases were written outside the repository by a short script on the model's
case writer and are not committed. It reorders each block's beats, keeping each
kind's own order, and sets meta word 4 to the block count so that the workload
test times every block:

::

    # plane first, segment first, or the two kinds mixed at random
    if state["order"] == "plane":
        return plane + segment
    if state["order"] == "segment":
        return segment + plane
    while plane or segment:
        take_plane = plane and (not segment or state["mix"].random() < 0.5)
        out.append(plane.pop(0) if take_plane else segment.pop(0))

Each case holds 60 blocks of one size, and each segment is padded to the
length given. The mixed order ran with three seeds. The mean period is LANES x
4,096 samples over the test's rate, taken between blocks 10 and 55, and the
largest single period is the test's own ``block_cycles`` figure.

Cause
-----

One ready bit serves the lane's plane and segment FIFOs and is high only while
each can take four more beats. The plane loader takes two beats every 34
cycles and the segment loader a beat every four, so a sender that sends one
kind first is held to that loader's rate, and the two loads run one after the
other. A segment that waits for ring space fills its FIFO and holds back the
plane beats as well, so with segments over 1 KB a plane sent after its segment
loads only after the previous block ends.

Results
-------

Mean period in cycles at five / three lanes, the largest single period in
parentheses, against the specification's bound on the mean (section "Block
time"), with the segment terms scaled by 5/4 at five lanes:

.. list-table:: Lane period by order of a block's beats
   :header-rows: 1

   * - Blocks and segment bytes
     - Bound, five / three
     - Plane first
     - Mixed
     - Segment first
   * - 64 x 64, 1,024
     - 1,064 / 1,064
     - 1,033 (1,033) / 1,033 (1,033)
     - 1,033 (1,033) / 1,033 (1,033)
     - 1,033 (1,033) / 1,033 (1,033)
   * - 64 x 64, 1,152
     - 1,688 / 1,672
     - 1,099 (1,099) / 1,099 (1,099)
     - 1,099 (1,099) / 1,099 (1,099)
     - 1,642 (1,648) / 1,636 (1,642)
   * - 64 x 64, 1,536
     - 1,928 / 1,864
     - 1,291 (1,291) / 1,291 (1,291)
     - 1,300 to 1,314 (1,396) / 1,291 to 1,299 (1,386)
     - 1,837 (1,847) / 1,828 (1,832)
   * - 64 x 64, 2,048
     - 2,248 / 2,120
     - 1,558 (1,649) / 1,547 (1,547)
     - 1,891 to 1,918 (2,041) / 1,835 to 1,848 (1,934)
     - 2,095 (2,150) / 2,084 (2,088)
   * - 64 x 64, 676 to 2,048 at random
     - 2,168 / 1,992
     - 1,286 (1,549) / 1,243 (1,419)
     - 1,402 to 1,447 (1,892) / 1,310 to 1,330 (1,782)
     - 1,809 (2,089) / 1,704 (1,956)
   * - 40 x 64, 1,024
     - 864 / 800
     - 796 (848) / 737 (746)
     - 664 to 669 (713) / 650 to 651 (673)
     - 772 (797) / 738 (759)
   * - 36 x 64, 1,024
     - 864 / 800
     - 785 (951) / 736 (760)
     - 644 to 657 (709) / 622 to 630 (681)
     - 774 (807) / 733 (760)
   * - 34 x 64, 1,024
     - 864 / 800
     - 792 (951) / 736 (764)
     - 651 to 659 (726) / 618 to 629 (692)
     - 772 (787) / 732 (755)
   * - 32 x 64, 768
     - 784 / 736
     - 692 (709) / 672 (682)
     - 580 to 596 (633) / 560 to 568 (627)
     - 699 (722) / 669 (681)
   * - 16 x 64, 1,024
     - 864 / 800
     - 782 (951) / 736 (769)
     - 642 to 652 (719) / 607 to 627 (688)
     - 766 (787) / 733 (742)
   * - 8 x 64, 82 to 90
     - 572 / 566
     - 544 (544) / 544 (544)
     - 544 (544) / 544 (544)
     - 544 (544) / 544 (544)
   * - 16 x 64, 2,048
     - 1,480 / 1,352
     - 1,078 (1,224) / 997 (1,127)
     - 1,152 to 1,179 (1,334) / 1,079 to 1,095 (1,256)
     - 1,316 (1,478) / 1,316 (1,399)
   * - 40 x 64, 1,536
     - 1,544 / 1,480
     - 959 (1,039) / 907 (907)
     - 924 to 938 (1,002) / 912 to 918 (998)
     - 1,444 (1,464) / 1,444 (1,445)
   * - 64 x 16, 1,024
     - 456 / 392
     - 413 (563) / 351 (377)
     - 406 to 411 (551) / 329 to 336 (373)
     - 404 (425) / 341 (369)
   * - 64 x 16, 2,048
     - 1,072 / 944
     - 858 (1,045) / 779 (779)
     - 870 to 902 (1,145) / 785 to 793 (891)
     - 955 (1,217) / 908 (977)

Every mean period lay within its bound. The largest single periods of the
table, timed as the bench times them between the first output beats of a
lane's successive blocks, went over it by up to 107 cycles (23.5%) at five
lanes, for 64 x 16 blocks sent plane first, and 33 cycles (3.5%) at three.

To see whether the output's order caused that, a second build of each level
bound a scratch monitor to every lane's start (not committed), and the same
cases ran again. They gave the same test figures as before, and the gaps
between a lane's block starts were:

::

    bind lane start_log u_start_log (.clk(clk), .take(start_take));

    five lanes   3,375 periods, 34 over the bound in 12 cases, largest 562.9 against 456 (23.5%)
    three lanes  3,525 periods,  3 over the bound in 2 cases, largest 1,111.0 against 944 (17.7%)

So the excess lies in the starts themselves, and at three lanes the output
order hides most of it. Where the cycles go was not traced. The mean over each
case stays within the bound, so a long period is followed by shorter ones.

64 x 64 blocks with segments of up to 1 KB gave 1,033 cycles in every order
and at every period, so the requirements' block time holds whatever the order.
From 1,152 bytes on, the workload test fails its 1,064-cycle check, as it
must::

    FIGURE block_cycles 2150
    BENCH FAIL workload: 2150 cycles between block starts on one lane, limit 1064 (cycle 26534, 221104.300 ns)

The specification now gives the bounds in place of run 039's single figures,
and the input load with 2 KB segments as at most about 52%, since every order
takes at least about 1,550 cycles.

Not run
-------

No run held ``m_axis_tready`` low or mixed block sizes. Heights other than 16
and 64 were not run. The RTL, the bench and the cases in the repository are
unchanged.
