Bullhead-RPD specification
==========================

Bullhead-RPD decodes the two refinement passes of HTJ2K, SigProp and MagRef, for
an array of lanes. It sits between the cleanup decoder array and the coefficient
merge block. For every code-block it takes the cleanup significance plane and the
refinement segment, and it gives the merge block one refinement bit and one sign
bit for every sample. The top module is ``bullhead_rpd``. It is one flat block on
sky130_fd_sc_hd with 13 SRAM macros, clocked at 120 MHz in release 2.1.

The number of lanes is the parameter ``LANES``, which takes its value from the
define ``RPD_LANES`` (5 where none is given). It may be set from 3 to 6. Each
lane decodes one code-block at a time and adds two macros. The block is built
at two levels: ``bullhead_rpd`` with five lanes (release 2.1) and
``bullhead_rpd_3lane`` with three lanes and nine SRAMs (release 3.0, see
"Three-lane level"). The figures in this document are for five lanes unless a
line says otherwise.

The ports, stream formats, registers and reset behaviour are given in the
interface document. This document gives the function, the architecture that
carries it, and the sizes and margins that the architecture rests on.

Function
--------

A code-block is 1 to 64 samples wide (W) and 1 to 64 samples high (H). Its
descriptor gives W, H, the segment length L (0 to 2,048 bytes), and two flags:
``magref`` (the MagRef pass is present) and ``causal`` (vertically causal mode).
Blocks are numbered in the order of their descriptors from 0 after a reset of
the ``clk`` domain. Block n is decoded by lane n mod LANES, and the blocks leave
the output stream in the order of their numbers.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Count
     - Job
   * - Input interface
     - 1
     - Registers the input stream at the pins, routes beats by kind and lane,
       checks them and drives the lane ready bits
   * - Descriptor queue
     - 1
     - Holds 64 descriptors in one 256x32 macro
   * - Dispatch
     - 1
     - Starts blocks in order, spaces the starts and tells the completion pool
       the block order
   * - Plane loader
     - per lane
     - Gathers quad-row beats into stripes and writes them as bytes of two
       columns by four rows
   * - Segment loader
     - per lane
     - Writes segment bytes into the 2 KB ring, one 32-bit word a cycle
   * - Forward reader
     - per lane
     - Reads SigProp bits from the segment start
   * - Backward reader
     - per lane
     - Reads MagRef bits from the segment end
   * - Column decoder
     - per lane
     - Decides four samples a cycle and takes the sign bits of each group of
       four columns
   * - Completion pool
     - 1
     - Two 512x32 banks as 32 pages, read out in block order
   * - Output interface
     - 1
     - Packs eight stripe columns into each 64-bit beat, registered at the pins
   * - APB registers
     - 1
     - Control, status and block count on ``pclk``

Decoding
--------

The decoding follows the HT SigProp decoding procedure and the HT MagRef
decoding procedure of ITU-T T.814 | ISO/IEC 15444-15 (High-throughput JPEG
2000). This section states the procedure in the form the design uses, so that
you can verify it without the standard.

Scan order
~~~~~~~~~~

The block is cut into stripes of four rows, starting at row 0. The last stripe
is shorter when H is not a multiple of 4. Within a stripe the samples are taken
column by column, and top to bottom within a column. The columns of a stripe are
taken in groups of four (columns 0 to 3, 4 to 7, and so on). The last group is
shorter when W is not a multiple of 4.

Significance
~~~~~~~~~~~~

A sample is significant in cleanup when its plane bit is 1. During the SigProp
pass a sample can also become significant. The current significance of a sample
is its cleanup significance OR its new significance from this pass.

A sample is a candidate when it is not significant in cleanup and at least one
of its eight neighbors counts as significant. Neighbors outside the block count
as insignificant. The neighbors count as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Neighbor
     - Counts with
   * - Left column (up-left, left, down-left) within the stripe
     - current significance
   * - Sample above, within the stripe
     - current significance
   * - Row above the stripe (up-left, up, up-right of row 0)
     - current significance (that stripe is finished)
   * - Right column (up-right of rows 1 to 3, right, down-right)
     - cleanup significance only
   * - Sample below, within the stripe
     - cleanup significance only
   * - Row below the stripe (down-left, down, down-right of row 3)
     - cleanup significance only, or insignificant when ``causal`` is 1

In other words, a neighbor counts with its current significance when the scan
has already visited it, and with its cleanup significance when it has not. The
``causal`` flag only removes the row below the stripe. New significance
therefore spreads down a column and to the right, never up or to the left.

Bit order
~~~~~~~~~

Each candidate takes one bit from the SigProp stream. A 1 makes it significant.
Its output refinement bit is that bit. After the significance bits of the last
column of a group, the sign bits of the samples that became significant in that
group are taken from the SigProp stream, in scan order. The output sign of such
a sample is its sign bit. A candidate that takes 0 outputs sign 0.

When ``magref`` is 1, every sample that is significant in cleanup takes one bit
from the MagRef stream, in scan order, and outputs it with sign 0. When
``magref`` is 0 these samples output bit 0 and sign 0. Every other sample
outputs bit 0 and sign 0.

Bit streams
~~~~~~~~~~~

Both streams read the segment, from opposite ends, and take bits LSB first from
each byte.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Stream
     - Bytes
     - Unstuffing
   * - SigProp
     - forward from byte 0
     - After a byte equal to 0xFF, the next byte gives only its 7 low bits. The
       test uses the whole byte value, so a byte 0xFF that itself gave 7 bits
       still shortens the next one. At and past byte L the stream reads 0.
   * - MagRef
     - backward from byte L-1
     - A byte gives only its 7 low bits when those bits are all ones and the
       byte read before it (the next higher address) was greater than 0x8F.
       For byte L-1 that condition counts as met. Below byte 0 the stream
       reads 0.

The two streams may overlap or cross in a short segment. Each reads its own way
and neither affects the other. Bytes at and past L that sit in the segment
ring (the rest of the last beat) are never read as data.

Worked example
~~~~~~~~~~~~~~

This example is the first block of the ``directed`` test case. It is the case
that shows why the sign bits wait for the end of a group.

The block is 8 x 8 with ``magref`` = 1 and ``causal`` = 0. Only sample (row 3,
column 0) is significant in cleanup, so in stripe 1 only the row above the
stripe is significant, at column 0. The segment is two bytes, 0x88 0x01, so the
SigProp stream reads 0,0,0,1,0,0,0,1 and the MagRef stream reads 1.

.. list-table::
   :header-rows: 1
   :widths: 8 16 48 10 18

   * - Step
     - Sample
     - Why it is visited
     - Bit
     - Result
   * - 1
     - (2,0)
     - (3,0) is below it, cleanup significant
     - 0
     - stays insignificant
   * - 2
     - (3,0)
     - significant in cleanup, takes MagRef bit
     - 1
     - bit 1, sign 0
   * - 3
     - (2,1)
     - (3,0) is down-left
     - 0
     - stays insignificant
   * - 4
     - (3,1)
     - (3,0) is left
     - 0
     - stays insignificant
   * - 5
     - (4,0)
     - (3,0) is in the row above the stripe
     - 1
     - becomes significant
   * - 6
     - (5,0)
     - (4,0) above it is now significant
     - 0
     - stays insignificant
   * - 7
     - (4,1)
     - (3,0) up-left and (4,0) left
     - 0
     - stays insignificant
   * - 8
     - (5,1)
     - (4,0) is up-left
     - 0
     - stays insignificant
   * - 9
     - sign of (4,0)
     - end of group 0 (columns 2 and 3 have no candidate)
     - 1
     - sign 1

Steps 1 to 4 are stripe 0 and steps 5 to 9 are stripe 1. No other sample has a
significant neighbor. The output is two beats, one per stripe: 0x0000000000000040
(bit of row 3, column 0) and 0x0000000000000003 (bit and sign of row 4, column
0), with TLAST on the second.

A decoder that took each sign right after its significance bit would read the
second SigProp bit of stripe 1 (0) as the sign of (4,0) and the fifth (1) as the
significance of (5,1). Two samples would be wrong and every later bit of the
block would be shifted.

The column loop
---------------

The column decoder decides the four samples of one stripe column in each cycle.
This loop bounds the clock, because each sample depends on the sample above it
and on the left column, which was decided in the previous cycle.

The loop follows the recursive propagation of the bit-plane array described in
"The PAPIA2 machine: hardware and software architecture" by Biancardi, Cantoni,
Ferretti and Mosconi (section 2.1), where a condition spreads through a chain of
cells within one operation. Its candidate term follows the eight-neighbor
broadcast-and-gate logic of section 2.2c of that paper. The same section 2.1
describes overlapped plane loading, which appears here as the two halves of the
plane memory.

In each cycle the decoder takes:

- the left column's current significance, from a register,
- the cleanup significance of the current column, the right column and the row
  below the stripe, from the plane memory read ahead,
- the row above the stripe with this pass's updates, from a 64-bit line register,
- a window of at least 24 SigProp bits aligned to the next unread bit,
- the MagRef bits for the column.

To fit one cycle with no cell of more than four inputs, the design does the
following:

- The neighbor terms that do not depend on the chain (right column, row below,
  row above, left column) are computed before the chain.
- The position of the next SigProp bit is carried one-hot down the four samples.
- Later samples are computed for both outcomes of earlier ones where that
  shortens the chain.
- The sign bits leave the per-sample chain. At the end of a group the window is
  realigned past the group's significance and sign bits, up to 32 bits, by a
  one-hot select of precomputed shifts rather than a barrel shifter.
- MagRef bits use a count of the cleanup significant samples in the column,
  which is outside the chain.

Loop budget
~~~~~~~~~~~

The budget below is for the slow corner (ss, 1.60 V, 100 C). The flop figures
are read from the kit's slow-corner Liberty for the scan flop ``sdfxtp_1`` at
0.15 ns slews and 5 fF load. Skew and the clock derate are assumptions for
flops that share leaf buffers in one lane. The setup uncertainty stays at the
locked 0.286 ns, which is 3% of release 1.2's period and more than 3% of 8.333
ns (0.250 ns).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Remaining
   * - Period at 120 MHz
     - 8.333
     - 8.333
   * - Setup uncertainty, locked figure
     - 0.286
     - 8.047
   * - Local skew (assumed)
     - 0.080
     - 7.967
   * - Clock path derate, 5% of about 0.3 ns uncommon path each side
     - 0.030
     - 7.937
   * - Clock to output, 0.69 ns with 5% derate
     - 0.720
     - 7.217
   * - Setup of the capturing flop
     - 0.460
     - 6.757
   * - Logic and wire, after a 5% data derate (6.757 / 1.05)
     -
     - 6.44

The column decoder therefore has about 6.44 ns of logic and wire delay at the
slow corner. A chain with the sign read inside it was estimated at about 8.7 ns,
which is why the signs leave the chain. The column decoder was synthesized and
timed alone at the slow corner before the rest of the lane was written. Run 016
laid out release 1.2's RTL with ``clk`` at 8.333 ns and measured +0.312 ns on
the column loop after routing (slow corner, the flow's extraction), so the loop
is unchanged in release 2.0.

Pipeline and memories
---------------------

Every macro sits behind a wrapper. All macro inputs are registered at the rising
edge and read data appears after the falling edge. The wrapper registers the
read data at the next rising edge with no logic in front of the flop, so a read
takes effect as address at edge t and data in the wrapper's flop after edge
t+1. The macro's output path therefore has half a cycle (4.167 ns). A path into
a macro (address, enable or write data) is taken at the rising edge, so it is a
full-cycle path like any path between registers. The macros have typical-corner
Liberty only, so every timing figure that depends on them is an estimate.

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 30 13 7 15 15

   * - Use
     - Macro
     - Size (um)
     - Count
     - Port 0 (rw)
     - Port 1 (r)
   * - Plane, two 4,096-sample halves
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 455.3 x 446.5
     - LANES
     - plane loader writes
     - column decoder reads
   * - Segment ring, 2 KB
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.5
     - LANES
     - segment loader writes
     - both readers
   * - Descriptor queue, 64 entries
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.8 x 397.5
     - 1
     - input interface writes
     - dispatch reads
   * - Completion banks, even and odd words
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.5
     - 2
     - lanes' words written
     - output reads

With five lanes the 13 macros cover 5 x 0.2033 + 7 x 0.2845 + 0.1907 = 3.20 mm2.

The macros are timed with their typical Liberty at every corner. The constraints
derate their clock-to-output delays by 10% (0.90 early, 1.10 late), but not their
setup and hold times. ``make flow-sram-paths`` reports the worst paths out of and
into the macros at the slow and fast corners in both modes.

The table is restated for 8.333 ns from the release run of release 2.0, in the
func mode (the shift mode, at 40 ns, has more margin). Each margin is what
remains beyond the derate. The run 016 column is release 1.2's RTL laid out at
8.333 ns, routed, from the path class report at the slow corner. Its write data
figures are the ones that the RTL changes of release 2.0 answer (sections "Plane
memory" and "Segment ring"). Run 016 reported no hold paths by class. The
release 2.0 column is the layout of run 020: the write paths from the path class
report, the read data and both hold rows from ``make flow-sram-paths``. Every
figure rests on the macros' typical-only views and is an estimate.

.. list-table:: Macro path margins, flow extraction
   :header-rows: 1
   :widths: 30 9 14 17 30

   * - Path
     - Corner
     - Run 016 (ns)
     - Release 2.0 (ns)
     - What the macro may lose before it fails
   * - Into a macro, setup (ring write data)
     - slow
     - +0.140
     - +3.969
     - its 0.103 ns setup time may grow by the slack
   * - Into a macro, setup (plane write data)
     - slow
     - +0.201
     - +6.341
     - its setup time may grow by the slack
   * - Out of a macro, setup (SRAM read data, half cycle)
     - slow
     - +2.047
     - +2.477
     - its clock-to-output (0.462 ns for a completion bank) may grow by the
       slack
   * - Into a macro, setup (ring address and enable)
     - slow
     - +1.602
     - +5.481
     - its setup time may grow by the slack
   * - Into a macro, hold (plane write data)
     - fast
     - not reported
     - +0.181
     - its hold time of -0.056 ns may rise by the slack
   * - Out of a macro, hold
     - fast
     - not reported
     - +4.331
     - read data launches at the falling edge

On release 1.0's layout the block's worst hold path at the fast corner (+0.068
ns) touched no macro pin, so no hold margin is added at the macros.

Input registers
~~~~~~~~~~~~~~~

Every input of the stream is taken into its own register at the port, with no
logic between the pin and the flop. The beat is then queued in a head register
with two skid entries behind it. ``s_axis_tready`` is registered and cannot see
the beat on the pins, so it counts one beat in flight for every cycle that it
was high, and it stays high only while that beat and the next can still be
stored. The second skid entry lets the input take a beat in every cycle. The
port register costs one cycle of latency and does not change the block time.

The ready count of lane k covers k + 4 cycles: the ready register, the port
register, the head register and k + 1 bus stages. A beat in the port register
counts as work for IDLE.

In release 1.2 the pins fed the head and skid registers directly, and
``s_axis_tvalid`` drove the load enables of about 150 of them. At 8.333 ns that
path kept +0.053 ns after the clock tree (run 016).

Plane memory
~~~~~~~~~~~~

A byte of the plane memory holds two columns by four rows of one stripe. A
64 x 64 plane is 512 bytes, so each half of the 1,024-byte macro holds one block.
The plane loader writes one half while the decoder reads the other. A half is
freed when the decoder has read its last byte. The loader takes 34 cycles a
stripe whatever W, two to take the stripe's beats and 32 writes, so a plane takes
34 x ceil(H/4) cycles, 544 for 64 x 64.

The loader keeps all four rows of a stripe in shift registers, about 128 flops
a lane. The upper two rows are loaded when their beat is taken, and the lower two
rows when the write of the stripe starts. Both pairs shift by one column pair per
write, so the plane memory's write data comes only from registers. The lower rows
are cleared when the upper rows are loaded, so a last stripe of two rows writes
zeros below. The lower beat stays at the FIFO head until the stripe is written,
so popping and ``plane_done`` keep their timing. In release 1.2 the lower rows
came through the lane FIFO's head mux and a 32:1 column select straight into
``din0``, which kept +0.201 ns routed at 8.333 ns (run 016).

The decoder reads one byte a cycle on port 1, alternating between two columns of
the current stripe and the same two columns of the stripe below. It therefore
holds the right column and the row below before it needs them. This uses port 1
in every cycle of a block.

Segment ring
~~~~~~~~~~~~

The segment loader writes one 32-bit word a cycle, so a 2,048-byte segment takes
at most 512 cycles. Both readers share port 1. The forward reader needs at most
16 significance bits and 16 sign bits every four cycles, which is at most 37
stream bits with stuffing, or 0.29 words a cycle. The backward reader needs at
most 4 bits a cycle, or 0.14 words a cycle with stuffing. Together they use at
most 43% of the port. When both readers ask in one cycle they are served in
turn, and each holds two words ahead, so neither starves.

The ring's write enable, address and data are registered at the loader (42 flops
a lane), so each word lands in the ring one cycle after the loader takes it. A
block can start no earlier than two cycles after its ``segment_done``, and its
readers fetch two cycles after that. The last word of a segment is therefore in
the ring before any read of it. A pending write counts as work for IDLE. In
release 1.2 the write data came from the lane FIFO's head mux and word select
and ran up the ring channel from the loader strip, which kept +0.140 ns routed
at 8.333 ns (run 016).

Descriptor queue
~~~~~~~~~~~~~~~~

The queue stores a descriptor as one 32-bit word, so the macro's single write
port takes a descriptor every cycle. A descriptor holds up the beats behind it
only when the queue is full. Entry e is at macro address e, so addresses 0 to
63 are used and the upper 192 words stay unused. The queue holds 64 entries
because sender rule 4 of the interface document lets 64 descriptors wait at
once. An entry is freed when its block starts.

.. list-table:: Queue word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Contents
   * - [17:0]
     - Descriptor beat bits [17:0] (W, H, magref, causal)
   * - [29:18]
     - L[11:0], from beat bits [43:32]
   * - [30]
     - W or H outside 1 to 64
   * - [31]
     - Faulty descriptor (DESC_RANGE or ROTATION)

An L over 2,048 raises DESC_RANGE before the word is written, so twelve bits
hold the L of every block that is decoded.

Block time
~~~~~~~~~~

A lane decodes one stripe column a cycle, so a block takes W x ceil(H/4) cycles
plus at most 40 cycles of overhead. For 64 x 64 that is 1,024 + 40 = 1,064
cycles. The overhead is allocated as follows, and the RTL must stay within the
total.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles, at most
   * - Start, first plane bytes and both readers' first words
     - 12
   * - One cycle at each stripe change (16 stripes)
     - 16
   * - Last word to the completion bank
     - 8
   * - Margin
     - 4

A lane loads a block's plane in 34 x ceil(H/4) cycles (section "Plane memory")
and its segment in L/4 cycles, one 32-bit word a cycle. One ready bit serves
both of the lane's FIFOs and is high only while each can take four more beats,
so the two loads overlap only as far as the sender interleaves the block's
plane and segment beats. A segment's ring words are freed when its block ends,
so the next segment loads only into the space that the current one leaves free.
A segment beat that waits for that space fills the segment FIFO, and the plane
beats then wait behind the ready bit as well.

In any order that the sender's rules allow, a lane's mean period over a run of
blocks is therefore at most the following, where L1 and L2 are the segment
lengths of two successive blocks on the lane:

- the longer of W x ceil(H/4) + 40 and 34 x ceil(H/4) + L2/4, while the two
  segments fit the 2,048-byte ring together (L1 + L2 <= 2,048), as segments of
  1,024 bytes or shorter always do,
- W x ceil(H/4) + 40 + 34 x ceil(H/4) + (L1 + L2 - 2,048)/4 when they do not.

With more than four lanes, multiply the segment terms L2/4 and
(L1 + L2 - 2,048)/4 by LANES/4, because segment loads that run on every lane at
once share the input's one beat a cycle. For a mix of blocks, take the largest
value over the blocks of the run.

A 2 KB segment fills the ring, so the next one loads only after its block ends,
and a lane then takes at least the block's decode plus 512 cycles, about 1,550
cycles a 64 x 64 block.

Run 040 sent blocks of 8 to 64 columns and 16 or 64 rows, with segments of up
to 2 KB, in three orders at both levels: each plane before its segment, each
segment before its plane, and the two kinds mixed at random. Every mean period
lay within the bounds. For 64 x 64 blocks with segments of up to 1,024 bytes
the bound is the 1,064 cycles of the block time, and every single period was
1,033 cycles in every order. With 2 KB segments, 64 x 64 blocks took about
1,550 cycles with each plane sent first and about 2,100 with each segment sent
first. Single periods between a lane's block starts went over the bounds now
and then, 34 of 3,375 by up to 23.5% at five lanes and 3 of 3,525 by up to
17.7% at three. That excess was not traced.

Dispatch and the completion pool
--------------------------------

Dispatch starts blocks strictly in order. It starts block n on lane n mod LANES
when all of these hold:

- the descriptor is in the queue,
- CTRL.enable is 1,
- the lane holds the block's complete plane and segment,
- the lane's decoder is free,
- at least floor(P / LANES) cycles have passed since the previous start.

P is the previous block's stripe-column count, W x ceil(H/4), or 1 when that
block had an illegal W or H. For 64 x 64 blocks at five lanes the spacing is 204
cycles. For 32 x 32 blocks it is 51 cycles.

The spacing keeps the lanes staggered, so their output words arrive spread out.
It scales with the previous block, so small blocks are not held to the spacing
of large ones. A fixed spacing of 1,024 / LANES cycles would cut the throughput
for 32 x 32 blocks to about a quarter.

A faulty block still takes its turn. Its lane writes zero words for it, so the
output order holds.

Completion pool
~~~~~~~~~~~~~~~

The completion pool holds the lanes' output as 32-bit words. A word holds four
stripe columns, and an output beat is an even word and the next odd word, so the
even words go to one bank and the odd words to the other. The two banks are
one pool of 32 pages of 32 words (16 addresses in each bank).

A lane takes a free page when it starts writing one. The pool keeps only the
order of blocks and the list of each block's pages. The oldest block is read out
as its words arrive (cut-through), and each of its pages is freed when it has
been read. A lane that is not decoding the oldest block may take a page only
while more than two pages are free, so the oldest block can always progress.
When a lane finds no page it may take, it holds its word and its decoder stalls.

At most one word is written to each bank in a cycle. When two lanes offer a word
for the same bank in one cycle, the lane of the oldest block wins and the others
are served in turn. The output interface reads one even and one odd word a cycle
on port 1.

Pool high-water mark
~~~~~~~~~~~~~~~~~~~~

A 64 x 64 block gives 256 words, 8 pages. When block n finishes, with starts
204 cycles apart, the four younger blocks have run about 4/5, 3/5, 2/5 and 1/5
of their time. They hold about 256 x (4 + 3 + 2 + 1) / 5 = 512 words, 16 pages,
plus at most one part-filled page each. The peak is therefore about 20 of the 32
pages, which leaves 12 pages of margin including the two that are kept for the
oldest block. The sustained workload run reports the measured high-water mark.

Throughput
~~~~~~~~~~

Each lane gives four samples a cycle. Five lanes at 120 MHz give a peak of
5 x 4 x 120 M = 2.40 Gsamples/s. With the 40-cycle overhead, 64 x 64 blocks
give 5 x 4,096 / 1,064 x 120 M = 2,309.8 Msamples/s.

A 4K 4:4:4 picture stream at 60 frames/s needs 3,840 x 2,160 x 3 x 60 = 1.49
Gsamples/s, so five lanes carry it with 55% margin. Three lanes give 1.39
Gsamples/s, which carries 4:2:2. The workload run is held to at most 1,064
cycles per block per lane and at least 1,062 Msamples/s, the rate of a
4,096 x 2,160 4:2:2 stream at 60 frames/s. The 120 MHz grade adds a goal of at
least 2,309 Msamples/s. The workload takes 1,033 cycles per block, which is
2,379.2 Msamples/s at 120 MHz.

A 64 x 64 block is one descriptor, 32 plane beats and up to 64 segment beats
while its segment is 1 KB or shorter. At one block every 204 cycles the input
is then at most 48% busy. With 2 KB segments a block is 161 beats, but a
lane then takes at least about 1,550 cycles a block in any order (section "Block
time"), so the input is at most about 52% busy.

Idle status
-----------

STATUS.IDLE tells firmware that the array holds no work. Each part of the die
is registered once where it lies, and then once more on the way to the status
crossing. Every part passes exactly two registers, so a move of work from one
part to the next leaves no cycle in which neither shows it. The terms are:

.. list-table:: Idle terms
   :header-rows: 1
   :widths: 22 50 28

   * - Part
     - Work held while
     - First register
   * - Lane k, and lane bus stage k
     - ``gate_enable``, a pending ring write, a full plane half or segment
       slot, or a valid beat in stage k
     - ``lane_idle[k]``
   * - Input and queue
     - a beat in the input port register, the input head register, the
       queue's write, read and fetch steps, its head register, or dispatch's
       current descriptor
     - ``input_queue_idle``
   * - Completion and output
     - a held lane word, a page taken from the pool (bit 5 of the free count
       is set only with all 32 pages free), or a claimed output beat
     - ``completion_idle``

The second registers are ``east_idle`` (lanes 2 to 4) and ``west_idle`` (lanes 0
and 1, input and queue, completion and output). An entry written into an empty
queue shows in no queue register for the one cycle between its fill and the
start of its fetch, so the input and queue part counts as idle only after two
idle cycles in a row (``input_queue_steady``). The lane's gate enable covers
every beat or word on the move and a block being decoded, and a beat that waits
behind a loaded half shows in the slot records. The ring write register is
counted on its own, so a word still to land counts whatever the gate does. IDLE
is the AND of the two second registers and is loaded into the status crossing's
holding register with the other 38 snapshot bits. The interface document
derives the lag from an accepted beat to a read of IDLE (section "Idle").

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 8.333 ns
     - Streams, lanes, dispatch, completion pool
   * - ``pclk``
     - 20 ns
     - APB registers, asynchronous to ``clk``
   * - ``clk`` in shift
     - 40 ns
     - Scan shift, clocking both domains

``clk`` is timed at 8.333 ns, the 120 MHz grade, and runs at 105 to 120 MHz in
use. Setup uncertainty is 3% of the period, except on ``clk`` in the func mode,
which keeps the locked 0.286 ns (3% of release 1.2's 9.523 ns). Hold
uncertainty is 50 ps. Most ``clk`` registers are behind clock gates (section
"Clock gates" below). A test clock mux puts the ``pclk`` domain on ``clk`` when
``test_mode`` is 1, because the cell list has no lockup latch.

The only paths between ``clk`` and ``pclk`` in the func mode are 2-flop
synchronizers and handshake data registers, which hold their value while the
request crosses. The CTRL value and the STATUS clear mask go from ``pclk`` to
``clk``, and the STATUS and BLOCKS snapshot goes back.

Each reset is asserted asynchronously and released through a 2-flop
synchronizer in its own domain. In test mode both internal resets follow
``rst_n`` directly. The interface document gives what each reset does and its
minimum length.

Every register of the ``pclk`` domain is reset by ``presetn`` alone. The APB
registers learn of ``rst_n`` through a 2-flop synchronizer that takes it as
data, so no register samples a signal that the other domain's reset clears
asynchronously. The receiving half of each handshake is reset with its own
domain and delivers only a request that rose after that reset ended. A request
still up from before is acknowledged and dropped, so nothing crosses from
before a reset to after it.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timing
   * - func
     - 0
     - 0
     - ``clk`` 8.333 ns and ``pclk`` 20 ns, asynchronous
   * - shift
     - 1
     - free
     - ``clk`` 40 ns, which also clocks the ``pclk`` domain

The shift mode leaves ``scan_en`` free. It therefore times the shift paths and
also the capture paths, where the ``pclk`` domain runs on ``clk`` and the paths
between the two domains become synchronous. Those paths are timed for setup and
hold at both corners and repaired where they fail.

Scan is full scan with 8 balanced chains. Flops become scan flops after the
floorplan and are stitched by location after the first global placement. In the
RTL, ``scan_in`` is unread and ``scan_out`` is tied low.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``sky130_fd_sc_hd__sdlclkp_4`` behind the ``clock_gate``
wrapper, with its test enable (SCE) on ``scan_en``. A register behind a gate
loads at every edge of the gated clock, so it takes its data with no hold
multiplexer and sees no edge while it holds. There are 164 gates: one for each
lane, and 159 on register banks.

The lane gate is on while the lane loads, decodes or holds words for the pool
(``gate_enable``), and the lane column runs on it. The write sides of the
plane and segment FIFOs, the ready bit and the start capture stay on ``clk``,
the FIFO entries and the block descriptor registers behind gates of their own.

Each entry of a lane FIFO or word queue has a gate of its own (the ``g_entry``
loop of ``lane_fifo``). The gate is enabled by the push and the entry's select,
which is decoded from the write pointer. No select register is added, so the
scan chains keep their flop count. The entries hold 11,200 flops in the five
lanes. The other banks have gates because they meet the rule of section
"Power".

.. list-table:: Gated banks
   :header-rows: 1
   :widths: 30 10 10 30 20

   * - Bank
     - Gates
     - Flops a gate
     - Enable
     - Source clock
   * - Plane FIFO entry
     - 40 (8 a lane)
     - 129
     - plane push and the entry's select
     - ``clk``
   * - Segment FIFO entry
     - 40 (8 a lane)
     - 134
     - segment push and the entry's select
     - ``clk``
   * - Word queue entry
     - 20 (4 a lane)
     - 34
     - word push and the entry's select
     - lane gate
   * - Block descriptor registers
     - 5
     - 29
     - ``start_take``
     - ``clk``
   * - Segment records
     - 10 (2 a lane)
     - 31
     - ``segment_done`` for the record's slot
     - lane gate
   * - Forward and backward reader head words
     - 10 (2 a lane)
     - 32
     - head word filled or used
     - lane gate
   * - Forward and backward reader next words
     - 10 (2 a lane)
     - 32
     - ``read_valid``
     - lane gate
   * - Column decoder ``s_stage``
     - 5
     - 73
     - ``d_fire`` and ``d_group_end``
     - lane gate
   * - Input stage spare entry
     - 5
     - 138
     - a transfer that the stage's entry does not take
     - ``clk``
   * - Descriptor queue head word
     - 1
     - 30
     - ``fetch_step[2]``
     - ``clk``
   * - Dispatch start
     - 1
     - 29
     - ``head_pop``
     - ``clk``
   * - Completion hold entry
     - 5
     - 33
     - the lane's word transfer
     - ``clk``
   * - Output queue entry
     - 4
     - 65
     - ``beat_valid`` and the tail's select
     - ``clk``
   * - Block counter, low half and carry flag
     - 1
     - 17
     - ``block_sent``, or ``rst_n`` low
     - ``clk``
   * - Block counter, high half
     - 1
     - 16
     - ``block_sent`` with the carry flag, or ``rst_n`` low
     - ``clk``
   * - Status crossing source data
     - 1
     - 39
     - ``source_valid`` and ``source_ready``
     - ``clk``

The 159 bank gates cover 13,906 of the 20,646 registers of the synthesized
netlist. The 55 gates behind a lane gate hang in the lane's tree (section
"Clock tree").

The block counter gates are held open while ``rst_n`` is low. The counters have
an asynchronous reset, but a reset that is already low when a simulation starts
has no falling edge, and they then take it at a clock edge.

While ``scan_en`` is 1 every gate is open, so each chain shifts through its
gated flops. In capture (``scan_en`` at 0) each gate follows its functional
enable.

The enable of an entry gate is the whole push cone, from the lane bus stage in
the lane's own slice through the write pointer's decode, not one AND gate fed
by flops. The gate's clock pin is reached earlier than the registers that launch
the enable, by about the time of the gate and its small tree, so the enable has
that much less than a cycle. The path class report gives the enables in two
classes of their own, "gate enables, lane gates" and "gate enables, entry
gates".

Power
-----

Power is measured by the sign-off command's power check on the workload
(``test=workload``, 14,216 ``clk`` cycles at 8.333 ns) at the typical corner.
The figures include a fixed 6 mW for each of the 13 SRAMs (78 mW), which no
clock gate changes. The macros have typical-corner views only, so every power
figure is an estimate.

In release 2.0 the flops drew 106.0 mW and the clock tree 62.9 mW (run 021).
The lane FIFO and word queue entries alone held 11,200 of the 20,978 flops and
took 53.35 mW, all but 0.07 mW of it internal power. A lane FIFO flop drew
4.77 uW whether it loaded or not, the same as a flop that never loads, so this
is the power of its clock pin. A flop that rarely loads therefore costs as much
as one that loads in every cycle, until a gate stops its clock while it holds.

.. list-table:: Power on the workload, typical corner, mW
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (run 025)
     - Release 2.0 (run 020)
   * - Total
     - 261.2
     - 349.2
   * - Clock (tree cells and gates)
     - 41.7
     - 62.9
   * - Sequential (flops)
     - 42.2
     - 106.0
   * - Combinational
     - 28.3
     - 31.4
   * - Macro, 78.0 fixed included
     - 149.0
     - 149.0
   * - Internal, switching, leakage
     - 140.8, 42.3, 0.18
     - 209.0, 62.0, 0.18

The sign-off configuration holds the total to at most 300 mW and the setup
slack to at least 0.25 ns. The flow's setup repair aims at 0.2 ns for that
margin, because the sign-off's extraction reads about 0.17 to 0.28 ns more
slack than the flow's own. Giving the slack above the goal to smaller cells
after the gates was tried and gained nothing (run 024), so the routing stage's
sizing step is off.

A bank is the group of flops of one RTL register, or of the registers that one
block loads under one condition. A bank gets a clock gate when it has at least
16 flops, loads under one shared enable, and loads in under a quarter of the
workload's ``clk`` cycles. A gate draws power in every cycle and saves nothing
in a cycle in which it is open, so it pays only on a bank that mostly holds.
``make bank-loads`` counts each bank's load share beside the locked bench, on
the RTL of the commit that ``POWER_COMMIT`` names (HEAD unless set), and
``make power-breakdown`` sums the sign-off command's power table by unit and by
bank (``scripts/power_breakdown.py``). The load shares are those of the
workload, which never loads the input stages' spare entries or the high half
of the block counter. Both are gated.

.. list-table:: Banks of 16 flops or more that are not gated, release 2.0's load shares (run 021)
   :header-rows: 1
   :widths: 30 14 16 40

   * - Bank
     - Flops
     - Load share
     - Reason
   * - Input head, skid and reserve
     - 150 each
     - 100%
     - They load in every idle cycle and with every beat that moves, so a
       gate would stay open. They keep their hold multiplexers (design
       review, row P1).
   * - Input stage entry (each of 5)
     - 138
     - 100%
     - over a quarter
   * - Input port register
     - 150
     - every cycle
     - no enable
   * - Plane loader rows, upper and lower
     - 128 each
     - 44.6 to 45.9%
     - over a quarter
   * - Column decoder window, group and ``d_stage``
     - 24 to 64
     - 86 to 92%
     - over a quarter, and behind the lane gate
   * - Status crossing destination data, APB read data
     - 39, 32
     - 14.9%, 0.1%
     - They meet the rule but run on ``pclk``, where gates would save about
       0.1 mW together at 50 MHz.

Banks under 16 flops (657 banks, 2,525 flops and 14.2 mW in release 2.0) were
not counted by bank. Glitch power is not in the figures, because the power
check takes its activity from a zero-delay run.

Floorplan
---------

The outline is 3,740 x 1,870 um (6.99 mm2), with the long side south. It is
fixed at RTL freeze as the 2:1 rectangle just under 7 mm2, since 56% utilization
would need 7.2 mm2 (4.04 mm2 of cells, taps and macros at the floorplan). It is
wide enough for five segment rings of 683.1 um with channels on both pin sides
(5 x 683.1 + 6 x 35 = 3,625.5 um). The first outline was 3,700 x 1,850 um.

Release 1.1 keeps the outline, the RTL and the stream pins of release 1.0,
and arranges the macros and the logic along the data flow. Input enters at the
west end of the south edge, output leaves next to it, and every memory faces
the logic that reads or writes it.

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 24 58

   * - Region
     - Place
     - Contents
   * - South band, west
     - x up to 800 um, y up to 545 um
     - Descriptor queue (R0), raised 62 um so that the input interface writes
       port 0 from below and dispatch reads port 1 from above. Input
       interface, APB registers and the crossings around it.
   * - South band, middle
     - x from 800 to 2,286 um
     - Both completion banks, the even bank (``m_axis_tdata[31:0]``) to the
       west, so that port 1 faces the ``m_axis`` pins. The even bank is
       turned (R180) and the odd bank mirrored (MX), so that both write ports
       face the 120 um gap between them, where the completion logic stands.
       Output interface and the banks' read side in the band under them.
   * - South band, east
     - x from 2,406 um
     - Nothing. It is kept free of logic during placement, and no lane
       needs it.
   * - Loader strip
     - 366 um above the south band, a slice wide
     - The input bus, with one pipeline stage per lane slice, and each lane's
       FIFOs and loaders, over the full width of its slice
   * - Lane column
     - 227.8 um east of each plane memory, up to its ring
     - The lane's readers, column decoder and plane reader, facing port 1 of
       both memories
   * - Lane memories
     - five slices of 733.8 um, lane 0 at the west
     - Segment ring (MX) at the north, with port 0 facing the north channel
       and port 1 facing the plane memory and the column. Plane memory (R0)
       under the ring at the slice's west edge, with port 0 facing the
       loaders and the ring channel, and port 1 facing the column.
   * - North channel
     - 42 um above the rings
     - The ring's write bus, brought up the ring channel west of each ring to
       port 0 on its north face
   * - North edge
     -
     - ``clk``, ``pclk``, APB and scan pins, in groups over the ring channels

The core is 3,719.6 um wide, so the ring channels are (3,719.6 - 5 x 683.1) /
6 = 50.7 um and a slice is 733.8 um. The rings (416.5 um) end 42.1 um below the
core's north edge, at 1,815.7 um, with their top edge 1 um above a line of the
6.9 um routing grid. Each plane memory (446.5 um) stands 41.9 um under its ring,
from 910.8 to 1,357.3 um, with its bottom edge on a grid line beside the
loaders and the turn into the lane column. Its top edge covers part of a grid
row in the channel to the ring, which carries only the memories' read data.
The completion banks stand from 67.5 to 484.0 um, from 800 um east with 120 um
between them, and the queue from 72.7 to 470.2 um, 50 um from the core's west
edge.

Each part of a lane is one rectangle that meets a memory along one face only:
the loaders under the plane memory's port 0 face, and the lane column beside
its port 1 face and under the ring's port 1 face. In release 1.0 the lane logic
also filled a 70.5 um band between the plane memory and the ring, so its wires
turned round the plane memory's north-west corner over a grid row that the
memory covers in part. That band is now a channel, kept free of logic during
placement, and only memory pins are reached through it. The wires between the
loaders and the column are the few control nets of a block's start and end.

The completion banks' read data (64 nets) now drops straight into the band
under the banks and runs at most about 1,300 um west to the output registers at
the ``m_axis`` pins, where in release 1.0 94 read-data nets of the banks and the
queue crossed a 62 um channel above the queue. The lanes' words come down from
the loader strip to the completion logic in the gap, which writes both banks
through the ports that face it. The queue's write data comes
from the input registers under it, and dispatch reads it from above and sends
the start of each block east along the loader strip to every lane.

During global placement each part of the design is held to its region, and the
channels between macros are kept free of logic. Repair and legalization may
still put buffers there.

Channels
~~~~~~~~

A channel's capacity is counted on met1 to met4 less the share that global
routing holds back (45% on met1, 35% on met2 and 10% on met3 and met4). A
vertical channel of width w offers 0.65 w / 0.46 + 0.9 w / 0.92 tracks and a
horizontal one of height h offers 0.55 h / 0.34 + 0.9 h / 0.68 tracks.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Channel
     - Size (um)
     - Tracks
     - Nets that cross it
   * - Ring channel, in the ring rows
     - 50.7
     - 121
     - Ring port 0 (48), the western ring's port 1 address and select (10),
       and the pins over it. Channel 1 takes 25 APB nets (83 in all) and
       channel 2 the clock trunk, resets, test pins and two scan pairs (67).
   * - North channel
     - 42.1
     - 124
     - Ring port 0 data and mask (36 a ring) from the ring channel to the
       ring's north face
   * - Ring to plane memory
     - 41.9
     - 123
     - Ring port 1 read data (32), plane port 1 read data (8) and three plane
       read address bits to the lane column
   * - Under the banks
     - 56.6
     - 166
     - Bank read data (64), read addresses (18), and the output registers
       and their repair buffers
   * - Between the banks
     - 120
     - 286
     - Both banks' write addresses and controls (24) and the completion
       logic, which stands here
   * - West of the queue
     - 49.7
     - 119
     - The queue's write address and controls (11)
   * - East of the queue
     - 35
     - 84
     - Three bits of the queue's read address and its read select, from
       dispatch above. Four more read address bits sit on the queue's south
       face at its east corner and are reached round it.
   * - West of the even bank
     - 260
     - 622
     - The even bank's read address and select (10) on its west face, from
       the read side under the banks, beside the input logic

The ring channels are the fullest, at 83 of 121 tracks (69%) in channel 1,
as in release 1.0. The band under the banks carries 82 nets on 166 tracks
(49%), and every other channel is under 40%, which leaves room for the
repair buffers that release 1.0 put on such nets (168 nets through the queue's
mouth for 94 read-data nets). Below the ring rows each ring channel is also
kept free of logic, beside the plane memory's port 0 pins on its west face.

Clock tree
~~~~~~~~~~

The top of the ``clk`` tree is designed, and the clock stage builds it by query
from the pins, the core, the loader strip and the clock gates before the builder
runs. Every trunk cell is a ``clkbuf_16``, which the cell list allows on clock
nets only. The builder then grows the trees below the trunk's leaves, below each
clock gate and below the test clock mux, and keeps the trunk as placed.

.. list-table:: Levels of the ``clk`` tree, routed, slow corner
   :header-rows: 1
   :widths: 28 40 16 16

   * - Level
     - Place
     - Output (ns)
     - Cells from the pin
   * - Root
     - under the ``clk`` pin in the north channel, over ring channel 2
     - 0.48
     - 1
   * - Spine, two buffers
     - middle of the loader strip, one for each half of the die
     - 1.09 to 1.10
     - 2
   * - Lane gate feeds, five
     - in the strip under each lane clock gate, or at the level 1 node for the
       outer lanes, driven by the spine
     - 1.49 to 1.65
     - 3
   * - Lane clock gates
     - the middle of the gate's registers, up the lane column
     - 1.90 to 2.15
     - 4
   * - H-tree level 1
     - a quarter of the core's width either side of the middle
     - 1.71 to 1.74
     - 3
   * - H-tree level 2
     - an eighth of the width either side of level 1
     - 2.19 to 2.28
     - 4
   * - Band feeds and band entry feeds
     - beside each level 2 node, on the same input
     - 2.17 to 2.36
     - 4
   * - Test clock mux feed
     - in the strip over the mux, driven by a level 1 node
     - 2.18
     - 4
   * - H-tree leaves and entry feeds, eight each
     - the middles of eight equal slices of the strip, an entry feed beside
       each leaf on the same input
     - 2.48 to 2.60 (entry feeds 2.71 to 2.85)
     - 5
   * - South band leaves
     - the middle of the band registers under a leaf, driven by a band feed
     - 2.58 to 2.73
     - 5
   * - Entry gates on ``clk``, 104
     - the middle of the gate's registers, driven by the nearest entry feed,
       or by the nearest band entry feed in the south band
     - 3.53 to 4.42, pads included
     - 5 or 6
   * - Inner feeds, one a lane
     - the middle of the gates behind the lane gate, driven by the first cell
       of the lane tree
     - 2.67 to 2.99
     - 6
   * - Gates behind a lane gate, 55
     - the middle of the gate's registers
     - 3.99 to 4.33, pads included
     - 7
   * - Builder's trees
     - below each leaf, gate and the mux
     - 4.11 to 4.77 at the registers
     - 10 to 14, pads included

A node of the H-tree drives two equal arms, so every leaf is the same number of
cells and the same length of wire from the pin. Loads that are not on the arms
get buffers of their own beside the node that feeds them. Beside each leaf an
entry feed drives the entry gates of its slice of the strip. Beside each level 2
node a band feed drives the south band leaves, and a band entry feed the entry
gates in the band, so that the long wires down to the band load neither the
strip's entry feeds nor the band leaves. The arms therefore carry the same load
at every node. The spine drives the lane gate feeds of the outer lanes from the
level 1 nodes' places, since a spine wire reaching further broke the 0.5 ns slew
limit at a feed's input. No clock pin of the tree is over that limit
(0.404 ns at worst, at the slow corner).

Each load hangs at the level that its own tree needs to end with the leaves'
trees. An entry gate of 30 to 140 registers and its small tree end about as
late as a leaf's larger tree, so an entry gate hangs on a feed beside its leaf,
on the leaf's input. One entry feed for each level 2 node, a level nearer the
root, ended its gates earlier but drove 2.5 mm of wire and broke the slew limit.
A lane gate now drives a smaller tree, because the
FIFO entries have gates of their own, but the gate and its tree over the lane
column take about a level more than an entry gate and its tree. Its feed
therefore hangs on a spine net, a level higher than in release 2.0. The test
clock mux, the long wire to it and the tree of the 130 ``pclk`` registers
behind it take about a level more than a band leaf, so the mux feed hangs on a
level 1 output itself, a level higher than in release 2.0, where it hung on a
band feed. A south band leaf gets the band registers under its strip leaf when
there are at least 200 of them, so no builder tree spans both the strip and the
band. A feed that no load takes is removed.

The gates behind a lane gate (the word queue entries, segment records, reader
words and ``s_stage``, 11 a lane) take their clock from the lane gate, so the
builder takes them as registers of the lane tree. After the builder the clock
stage lifts them to a feed of their own (``clock_inner_feed_N``) on the output
of the lane tree's first cell, placed at their middle. Their trees then start
about a level below that cell instead of below the last level of the lane tree.
Cells of the lane tree that are left with no load are removed.

The builder balances each of its trees alone, and the pins of one tree arrive
within a few tens of picoseconds at the slow corner, while the trees' means
differ by up to about 0.5 ns with their size and spread. After the builder, the
clock stage evens out the branches at the slow corner on placement estimates.
Every clock gate heads a branch of its own, and a lane gate's branch starts
below the first cell of its tree, beside the inner feed. A pad at a branch's
root leaves alone the loads that lead to clock gates, so a pad on a lane tree
does not move the gates behind it. A branch that ends more than 0.03 ns before
the latest one is padded in rounds, up to eight for the outer branches and eight
more for the inner ones:

#. Each size (``clkbuf_2``, ``_4``, ``_8`` and ``_16``) is tried on every early
   branch at once, since a pad at one branch's root barely loads another's.
   Each branch takes the size that ends nearest the latest branch without
   passing it, where the slew at the pad stays under 0.4 ns.
#. A pad whose branch, or a branch inside its tree, then ends past the latest
   branch is taken out again. Pads on one feed load it together, which a trial
   of one size does not show.
#. A branch inside another's tree moves with that tree's pads. An outer branch
   is therefore padded only as far as its latest inner branch allows, and the
   inner branches are padded in rounds of their own once the outer ones are
   done.

The mux's branch is measured through its ``clk`` input with ``test_mode`` held
at 1, because in the shift mode the ``pclk`` registers take ``clk`` through the
mux.

Placement estimates do not hold once the wires are routed. The builder's trees
of many short nets come out up to 0.45 ns later, while the long runs to the
south band leaves move by about 0.1 ns (run 017). The routing stage therefore
measures every branch again on global routes and pads the early ones by the
same scheme. Last, it resizes the root cell of a branch that is still early
(``clkbuf_2`` to ``_16``, in up to three rounds, where the output slew stays
under 0.4 ns), since a pad adds about 0.2 ns at the least. The sizes are tried
on every early branch at once and taken back where a branch ends past the
latest, as with the pads. The release layout has 390 pads from the
clock stage and 169 from the routing stage, and 123 root cells
were resized. The branches' means lie within 0.21 ns of each
other on global routes.

``pclk`` has a trunk of its own: a root under the ``pclk`` pin and one buffer at
the foot of ring channel 1 in the strip, which drives the mux's ``pclk`` input.
The ``pclk`` registers arrive 2.77 to 3.12 ns after the pin at the slow
corner.

Insertion delay and its cost
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With 5% OCV the part of two clock paths that they do not share costs about
0.1 ns of setup for every nanosecond of it. Two registers of one builder tree
share the trunk to their leaf or gate, so only the builder's levels are
uncommon. Two registers in different halves of the die share only the root,
about 0.5 ns, and such a path pays about 0.4 ns. Release 1.1's tree at 8.333 ns
gave 5.31 to 6.18 ns of insertion at the slow corner with 16 to 17 cells from
the pin (run 016), and release 2.0's tree 4.29 to 5.04 ns with 11 to 14 cells
(run 020). This tree gives 4.09 to 4.77 ns with 10 to 14 cells.

The plan of release 2.0 aimed at about 3 ns and at most 10 cells, which
release 2.0 did not reach. Each trunk level drove 0.2 to 0.3 pF of wire and
took 0.45 to 0.8 ns at the slow corner, the builder added 3 to 5 levels (1.3 to
1.9 ns) below each leaf, and the pads added up to three cells to the early
branches. The clock report gives both figures at every corner.

No data buffer stands on a clock net. A port buffer on ``clk`` or ``pclk``
would add a stage that the builder does not size, so the clock ports are left
out of port buffering. The trunk has no non-default rule, because the builder
would not price it (run 010).

The targets are 0.2 ns of register skew and 0.2 ns of spread over the 26 SRAM
clock pins, at the slow corner in both modes. The routed tree gives
0.226 ns and 0.212 ns (release 2.0: 0.253 and 0.216
ns).

The clock report's kinds section counts the cells from the ``clk`` pin and the
arrival for each kind of sink, found from the tree cells on its path. Pads of
both stages count as cells.

.. list-table:: Cells from the pin and late arrival by kind of sink, release layout, routed, slow corner
   :header-rows: 1
   :widths: 34 12 14 12 28

   * - Kind (path)
     - Sinks
     - Cells from the pin
     - Padded
     - Arrival (ns)
   * - Strip (leaf, builder's tree)
     - 1,206
     - 11 to 13
     - all
     - 4.570 to 4.723
   * - Entry-gated (entry feed, gate)
     - 11,355
     - 10 to 12
     - all
     - 4.550 to 4.767
   * - Lane (gate feed, lane gate)
     - 4,125
     - 11 to 13
     - all
     - 4.573 to 4.739
   * - Double-gated (lane gate, inner feed, gate)
     - 1,995
     - 12 to 14
     - all
     - 4.542 to 4.761
   * - Band (band feed, band leaf)
     - 1,601
     - 11
     - all
     - 4.545 to 4.691
   * - Band-gated (band entry feed, gate)
     - 556
     - 12 to 14
     - all
     - 4.573 to 4.753
   * - Mux branch, shift mode (mux feed, test clock mux)
     - 140
     - 12
     - all
     - 4.655 to 4.721
   * - SRAM clock pins of the lanes, 20
     - 20
     - 11 to 13
     - all
     - 4.578 to 4.733
   * - SRAM clock pins of the completion banks and the queue, 6
     - 6
     - 11
     - all
     - 4.522 to 4.619

Fixed-depth tree (trial)
^^^^^^^^^^^^^^^^^^^^^^^^

The fixed-depth tree planned for release 2.2 was tried in place of the
builder's trees (run 027, commit 220b206) and then taken out of the flow. Every ``clk`` sink is seven cells from the pin:
a level cell at the sixth place (the gate, or a level buffer for each group of
up to 160 ungated flops by place) and a cluster buffer of up to 24 flops at the
seventh. A lane gate drives two ``clkbuf_16`` beside it, the band entry gates
hang on a feed at their middle on the band feed's output, and the test clock
mux stands at the fourth place with a ``clkbuf_16`` beside it. The level cells
were sized on placement estimates and again on global routes, and a unit still
more than 0.1 ns early got a pad at its input. The trial was not kept: it
spread the registers over 0.87 to 0.94 ns at placement seeds 1 to 3, two to
four times this tree's skew, with tree slews up to 1.11 ns (run 027).

Spare cells
~~~~~~~~~~~

Spare cell groups let a later fix be made in metal only. They are layout cells
that serve no function until a fix uses them, and they stand outside the RTL.
Every group holds the cells below, all from the cell list.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Use
   * - ``inv_2``, ``buf_2``
     - 2 each
     - an inversion, a buffer or a delay
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - any small gate, alone or in pairs
   * - ``mux2_2``
     - 1
     - a select or a hold
   * - ``sdfrtp_1``
     - 2
     - a register with reset, clocked by ``clk``, or by ``pclk`` near the APB
       registers
   * - ``conb_1``
     - 1
     - the group's low and high ties

Logic inputs and the flops' D are tied to the tie cell's low output, and the
flops' reset to its high output. Every output but the flops' Q is open. The
flops are scan flops with SCE on ``scan_en``, on the ungated ``clk`` except near
the ``pclk`` domain (below). The stitching puts them into the 8 chains like
every other scan flop, so that a spare flop that a fix later uses is already on
a chain. When you use a spare flop, keep its SCD and SCE connections, or its
chain is cut. A group is about 120 um2 on two rows.

The groups stand on a square grid of 141 um, so that every point of the core is
within 141 / sqrt 2 = 99.7 um of a grid point. A point whose group would meet a
macro (with its 4 um halo and 20 um more) or a channel moves to the nearest
clear place up to 60 um away, in 10 um steps, or is skipped. The 20 um keep the
groups out of the rows where the memories' pins are reached. The free east end
of the south band is a channel in this sense, so no group stands there. Each
spare cell is named ``spare_<group>_<kind>_<n>`` (``spare_017_nand2_1``), the tie
nets ``spare_<group>_lo`` and ``spare_<group>_hi``, and every spare cell is
fixed at the floorplan. The floorplan check holds each group complete, fixed,
off the macro halos and with its flops on a chain, and reports the share of
the logic cells within 100 um of a group. The master check and the
equivalence's dropped-cell check name the spares. The sign-off's structure
check raises no finding on them, since every input is tied, so its allow list
has no entry for them (an entry that matches nothing fails).

A fix in the ``pclk`` domain needs flops on ``pclk``. After placement the stitch
stage therefore moves the flops of every spare group within 150 um of ``u_apb``,
``u_control_crossing``, ``u_status_crossing`` and the two reset synchronizers to
the net behind the test clock mux. That net carries ``pclk`` in the func mode
and ``clk`` in the shift mode, as for every other ``pclk`` register. In the
layout of release 2.0 (run 020) this moved 12 groups, 24 of the 332 spare
flops. The floorplan check accepts a spare flop on the ``clk`` root or on that
net and fails on any other clock.

The committed floorplan holds 166 groups, 19,939 um2 or 1.7% of the
standard-cell area, and 98.8% of the logic cells stand within 100 um of a group
in the layout of release 2.0 (98.7% in run 012). The cells farther away are
repair buffers in the north channel and the ring channels. The spare flops are
stitched with the rest. The new registers of release 2.0 lengthened the chains.
Release 2.1 adds no register, because its entry gates decode the write pointer,
but its chains are stitched anew on the new placement.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 50 20 30

   * - Layout
     - Chains
     - Flops a chain
   * - Release 1.1 and 1.2 (runs 013 and 015)
     - 8
     - 2,476
   * - Release 2.0, release run (run 020)
     - 8
     - 2,622 to 2,623
   * - Release 2.1, release run (run 025)
     - 8
     - 2,622 to 2,623

Pins
~~~~

Both streams are on the south edge in the neighbors' bit order. From the west
end they run ``s_axis_tdata[0]`` to ``[127]``, ``s_axis_tkeep[0]`` to ``[15]``,
``s_axis_tuser``, ``s_axis_tdest``, ``s_axis_tlast``, ``s_axis_tvalid``,
``s_axis_tready``, ``s_axis_lane_ready[0]`` to ``[LANES-1]``, then
``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tlast``, ``m_axis_tvalid`` and
``m_axis_tready``. Clocks, resets, APB, ``test_mode`` and scan are on the north
edge, in one group over each ring channel, 1.38 um apart. Each pin lies within
40 um of its channel, and each scan pair stands over the channel nearest the
north ends of its chain.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Edge
     - Pins
     - Contents
   * - South, west part
     - 157
     - ``s_axis`` (151 in, tready, 5 lane ready)
   * - South, next to it
     - 67
     - ``m_axis``
   * - North
     - 103
     - clocks and resets (4), APB (81), ``test_mode``, ``scan_en``, scan (16)

Layers and grid
~~~~~~~~~~~~~~~

Signals use met1 to met4. The grid has met1 rails, met4 straps running north to
south and met5 straps running east to west. The met5 straps over each macro join
its met4 supply pins. Static drop must stay within 3% per rail with each macro
taken at 6 mW.

Utilization
~~~~~~~~~~~

Utilization counts standard cells, taps and macros over the core area. The
macros alone are 3.20 mm2 and the outline is capped under 7 mm2. A core of about
6.73 mm2 (the first outline less about 10 um on each side) at 56% holds 3.77
mm2, which leaves about 0.57 mm2 for cells and taps. About 82,000 instances were
estimated at 0.7 to 0.9 mm2, so 56% does not fit under the cap, and the outline
was fixed at RTL freeze as the 2:1 rectangle just under 7 mm2. Release 1.0
measured 1.115 mm2 of cells and taps after routing, so the core of 6.87 mm2 is
62.8% full. Six lanes do not fit under 7 mm2 in this arrangement.

Three-lane level
----------------

The three-lane level ``bullhead_rpd_3lane`` has the same RTL, cell list,
clocks, pin sides and grid as the five-lane block, with nine SRAMs: a plane
memory and a segment ring per lane, the queue and two completion banks. Release
2.1's stack of south band, loader strip, plane memory and ring is about 1,858
um tall and does not fit the smaller outline, so the shared memories stand in a
column at the west end and the loader strip reaches the south edge. The lane
slices keep release 2.1's shape. The level's figures are set in its own
settings folder, and the five-lane block's layout is unchanged.

Size
~~~~

The level synthesizes to 40,692 cells, 13,211 of them registers, with 454,555
um2 of standard cells and 102 clock gates (run 033). The plan estimated about
42,000 cells from release 1.0's split of a lane and the shared logic. Measured
against the five-lane netlist, a lane with its input stage and its share of
the completion logic is about 11,030 cells and 126,800 um2, and the shared
logic about 7,610 cells and 74,200 um2. The size check's ceiling, 1.5 times
the level's setting of 56,000 cells, is about twice the count.

The bench gives 1,033 cycles a 64 x 64 block at three lanes, as at five, which
is 1,427.5 Msamples/s at 120 MHz against the 1,061.7 Msamples/s that a 4,096 x
2,160 4:2:2 stream at 60 frames/s needs (run 032).

Outline
~~~~~~~

Utilization counts standard cells, taps, spare cells and macros over the core,
as at the floorplan stage. The level has 454,555 um2 of standard cells and
2,223,222 um2 of macros. Taps and spare groups add about 2.2% of the area that
the macros leave free (43,460 and 15,855 um2 on the chosen core). A starting
utilization of 56% therefore needs a core of 4.889 mm2, which at an aspect of
1.9 is a die of about 3,082 x 1,622 um. The outline is 3,080 x 1,620 um (4.99
mm2, aspect 1.90, long side south), with a core of 3,059.46 x 1,596.64 um at
56.0%. The aspect is taken at the bottom of its range, since the west column
needs the height and the slices do not need the width.

Floorplan
~~~~~~~~~

.. list-table:: Regions of the three-lane level
   :header-rows: 1
   :widths: 18 24 58

   * - Region
     - Place
     - Contents
   * - West column
     - x up to 742.9 um, the full height
     - The queue (R0) from 72.7 um, 62 um over the ``s_axis`` pins, so that the
       input interface writes port 0 from below. Dispatch in the 142 um row
       over it. The lower bank (even words, MX) from 612.6 um and the upper
       bank (odd words, R0) level with the rings, from 1,150.8 um, 121.7 um
       apart. Both write ports face the gap, where seven of each bank's nine
       read address bits also sit, and the read data leaves outward: the lower
       bank's into the dispatch row, the upper bank's to registers under it in
       the gap. Input interface, completion logic, APB registers and crossings
       stand in the column during placement.
   * - Channel east of the column
     - 129.7 um, from the lower bank's bottom to the north channel
     - The lanes' words up to the completion logic, the upper bank's read data
       down to the output registers, and lane 0's ring write bus up to its
       ring. Kept free of logic during placement.
   * - Loader strip
     - from the south edge to 662.4 um, east of the column
     - The input bus with one stage per lane slice, and each lane's FIFOs,
       loaders and word queue under its plane memory. The output registers
       over the ``m_axis`` pins at its west end, up to 120 um from the edge.
   * - Lane slices
     - three of 732.2 um from 872.6 um, lane 0 at the west
     - Release 2.1's slice: the ring (MX) at the north, from 1,150.8 to
       1,567.3 um, and the plane memory (R0) 41.9 um under it at the slice's
       west edge. The lane column east of the plane memory.
   * - North channel
     - 40.2 um above the rings and the upper bank
     - The rings' write buses to port 0 on their north faces, and the upper
       bank's read port
   * - North edge
     -
     - The APB pins, ``pclk`` and one scan pair over the column, ``clk``,
       ``rst_n``, ``test_mode`` and ``scan_en`` over ring channel 1, and the
       other scan pairs over the channels nearest the north ends of their
       chains

The column stacks 62 + 397.5 + 120 + 416.5 + 120 + 416.5 + 42 um, about 1,575
um, in a core 1,596.6 um tall. The 22 um left over widen the dispatch row.

The lanes' words go from the word queue in the strip west along the strip and
up the channel east of the column. A word queue in the lane column sent its
words west through the plane-to-ring channels, which then carried all three
lanes' words and overflowed.

Channels
~~~~~~~~

Channel capacity is counted as in the Channels section, on met1 to met4 less
the share that global routing holds back. The nets are counted from the
global routes of the placed level at seeds 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Channel
     - Size (um)
     - Tracks
     - Nets that cross it
   * - Entry under the queue
     - 61.8
     - 182
     - The input bits, the queue's port 0 bus and four read address bits,
       leaving sideways past the queue's east edge: 149 to 152
   * - East of the column, plane row
     - 129.7
     - 310
     - The lanes' words (105), the upper bank's read data (32) and lane 0's
       ring port 0 (48), with their buffers: 188 to 212
   * - Ring channels, ring row
     - 49.2
     - 118
     - Ring port 0 (48), the western ring's port 1 address and select (6) and
       the pins over it: 54 to 77
   * - East of lane 2's ring
     - 49.2
     - 118
     - Lane 2's port 1 address and select and one scan pair: 9 to 17
   * - West of the banks
     - 49.7
     - 119
     - Each bank's write address and controls (10) and part of the APB bus:
       45 to 61
   * - North channel, ring to plane memory
     - 40.2, 41.9
     - 118, 123
     - As in the five-lane block

The channel east of the column is set at 130 um, and the three ring channels
share the rest of the core's width equally. At 130 um it is 61% to 68% full,
about as full as the busiest ring channel (65%). At 120 um it was 72% full and
held a quarter of the congested edges at one seed.

Queue height
~~~~~~~~~~~~

The ``s_axis`` pins from 49.9 um lie under the queue, and about 150 input nets
with the queue's own south-face pins leave that band sideways. The queue stands
62 um over the pins, as in release 2.1, where this entry routes without a
violation. In the three-lane level the band carries 149 to 152 nets on its 182
tracks and its global routes at placement held no congested gcell edge at seeds
1 to 3. A queue 82.5 um up gained nothing there and left more edges elsewhere
at one seed, so the queue keeps release 2.1's height, and the column needs
only 22 um of the core's height to spare.

Clock tree of the three-lane level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three-lane level builds its ``clk`` tree the way release 2.1 does. The top
of the tree is designed, and the clock stage builds it by query from the pins,
the core, the loader strip, the memories and the clock gates before the
builder runs. Every trunk cell is a ``clkbuf_16``. The builder then grows the
trees below the trunk's leaves, below each clock gate and below the test clock
mux, and pads at the branch roots even out the branches on placement estimates
and again on global routes (section "Clock tree"). The trunk differs where the
floorplan does: the queue and the banks stand in a column at the west end, the
loader strip runs along the south edge east of it, and there is no south band.

.. list-table:: Levels of the ``clk`` tree, routed, slow corner, placement seed 1 (run 036)
   :header-rows: 1
   :widths: 28 40 16 16

   * - Level
     - Place
     - Output (ns)
     - Cells from the pin
   * - Root
     - under the ``clk`` pin in the north channel, over the ring channel
       between lanes 0 and 1
     - 0.52
     - 1
   * - Spine, two buffers
     - middle of the strip (from the column's east edge to the core's east
       edge), one for each half
     - 1.10
     - 2
   * - Lane gate feeds, three
     - in the strip under each lane clock gate, held within the first level's
       reach, driven by the spine
     - 1.47 to 1.54
     - 3
   * - Lane clock gates
     - the middle of the gate's registers
     - 1.96 to 2.13
     - 4
   * - H-tree level 1, column feed
     - a quarter of the strip's width either side of the middle; the column
       feed beside the west node, on the same input
     - 1.54 to 1.55, 1.62
     - 3
   * - H-tree level 2
     - an eighth of the strip's width either side of level 1
     - 1.91 to 1.94
     - 4
   * - Column risers, two
     - in the channel east of the column, halfway from the strip's trunk up
       to their row
     - 2.12 to 2.27
     - 4
   * - Column entry feeds and the test clock mux feed
     - beside the riser of their row, on the riser's input
     - 2.03 to 2.24, 2.16
     - 4
   * - H-tree leaves and entry feeds, eight each
     - the middles of eight equal slices of the strip (291 um), an entry feed
       beside each leaf on the same input
     - 2.17 to 2.26 (entry feeds 2.27 to 2.45)
     - 5
   * - Column leaves, five
     - the middle of their registers, four in the lowest row and one in the
       bank gap
     - 2.44 to 2.71
     - 5
   * - Entry gates on ``clk``, 66
     - the middle of the gate's registers, driven by the nearest entry feed,
       or by their row's column entry feed in the column
     - padded with their branches
     - 5 or 6
   * - Inner feeds, two or three a lane
     - halfway from the lane tree's first cell to the middle of their gates
     - 2.74 to 3.04
     - 6
   * - Builder's trees
     - below each leaf, gate and the mux
     - 4.33 to 4.63 at the registers
     - 9 to 14, pads included

The west column has a branch of its own, with as many cells to its leaves as a
strip leaf has. The column feed stands beside the west level 1 node and drives
a riser for each row of the column. The rows part at the banks' middles, so
the lowest row holds the queue, dispatch and the input interface, and the next
the bank gap. A row with fewer than 50 pins joins the nearest row,
and a row's pins are split by place, halving across the longer side, among
leaves of at most 400 pins. Each riser stands in the channel east of the column
halfway up to its row, so that the feed and the riser share the climb of about
760 um to the bank gap. The clock stage sizes each riser (``clkbuf_4``, ``_8``
or ``_16``) on placement estimates, for the arrival at its leaves' inputs
nearest the strip leaves'. The column's longer wires leave its leaves' inputs
0.16 to 0.33 ns after the strip leaves' even at ``clkbuf_16``, which every
riser takes.

The column's gates and the test clock mux hang on feeds beside the riser of
their row, on the riser's input, a cell nearer the pin than the strip's entry
gates, as release 2.1's south band gates do. ``pclk`` comes down from its pin
over the column to a buffer beside the mux, which drives the mux's ``pclk``
input. The mux's ``clk`` branch is measured with ``test_mode`` held at 1 and
evened out with the others, so the shift mode gives the same register skew as
the functional mode.

The gates behind a lane gate take a feed on the lane tree's first cell for each
group of them by place, split where they lie furthest apart until no group
spans more than 400 um, because lane 0's word queue gates stand in the channel
east of the column, about 550 um from its other inner gates. Each inner feed
stands halfway from the first cell to its gates, so that neither drives the
whole wire. A feed at its gates' middle, 860 um from the first cell, took
0.50 ns of slew on that cell's net, no pad was taken on the lane, and the lane
ended 0.5 ns early (run 036).

The routing stage repairs hold on global routes after the route pads and setup
repair. The route pads move the branches after the tree stage's hold repair,
and hold cells added on extracted wires by the ECO stage cost 0.21 ns of setup.

.. list-table:: Cells from the pin and late arrival by kind of sink, seed 1, routed, slow corner
   :header-rows: 1
   :widths: 34 12 14 12 28

   * - Kind (path)
     - Sinks
     - Cells from the pin
     - Padded
     - Arrival (ns)
   * - Strip (leaf, builder's tree)
     - 765
     - 12 to 13
     - all
     - 4.327 to 4.482
   * - Entry-gated (entry feed, gate)
     - 7,073
     - 11 to 14
     - all
     - 4.371 to 4.566
   * - Lane (gate feed, lane gate)
     - 2,475
     - 9 to 10
     - all
     - 4.339 to 4.629
   * - Double-gated (lane gate, inner feed, gate)
     - 1,197
     - 10 to 13
     - all
     - 4.330 to 4.605
   * - Column (column feed, riser, column leaf)
     - 1,613
     - 11 to 12
     - all
     - 4.342 to 4.555
   * - Column-gated (column feed, column entry feed, gate)
     - 230
     - 11 to 14
     - all
     - 4.399 to 4.563
   * - Mux branch, shift mode (column feed, mux feed, test clock mux)
     - 122
     - 12
     - all
     - 4.527 to 4.546
   * - SRAM clock pins of the lanes, 12
     - 12
     - 9 to 10
     - all
     - 4.345 to 4.605
   * - SRAM clock pins of the completion banks and the queue, 6
     - 6
     - 11 to 12
     - all
     - 4.375 to 4.493

The targets are those of release 2.1: 0.2 ns of register skew and 0.2 ns of
spread over the 18 SRAM clock pins, at the slow corner in both modes, at
placement seeds 1 to 3. The routed tree misses both at every seed.

.. list-table:: Routed clock report, slow corner (run 036)
   :header-rows: 1

   * - Seed
     - Register skew (ns)
     - SRAM spread (ns)
     - Insertion (ns)
     - Worst tree slew (ns)
   * - 1
     - 0.302
     - 0.260
     - 4.33 to 4.63
     - 0.433
   * - 2
     - 0.335
     - 0.224
     - 4.13 to 4.46
     - 0.435
   * - 3
     - 0.233
     - 0.218
     - 4.67 to 4.90
     - 0.432

The kinds' means lie within 0.17 ns of each other at seed 1, and the spread is
between branches of one kind. The strip leaves drive trees of about 96 pins
and end 0.74 to 1.16 ns before the latest branch on placement estimates, so
they take three to five pads each, and each round of pads raises the latest
branch. A lane gate's tree of about 830 sinks is one branch, padded as a
whole, and it moved by 0.13 ns between the routing stage's estimates and the
final routes in one seed 1 run. The miss is listed with these figures. No clock
pin of the tree is over the 0.5 ns slew limit. On the flow's extraction, hold
passes at every seed (+0.091 to +0.102 ns) and setup at seeds 2 and 3 (+0.200
and +0.198 ns); at seed 1 setup misses by 0.194 ns on the ``scan_en`` gating
check of lane 1's gate, which only the flow's merged constraints time.

Earlier releases
----------------

Release 1.2 was a metal-only ECO on release 1.1, which added IDLE and the
design revision in ID with spare cells and new wiring on release 1.1's base
layers. Release 2.0 built its layout from scratch on the RTL that holds
release 1.2's changes, for 120 MHz. Release 2.1 builds a new layout again, on
release 2.0's RTL with the clock gates, so its base layers are new too.

Release 2.0 is rebuilt from commit 18e6bef with ``make earlier-release
COMMIT=18e6bef RELEASE=2.0``, and release 1.2 from commit 1ad6761 with ``make
earlier-release COMMIT=1ad6761 RELEASE=1.2``. The release notes give the
details, and those of the ECO.

Reference model and test cases
------------------------------

The reference model in ``model/rpd_model.py`` decodes blocks bit-exactly and
models the input and output streams at beat level, including every error
outcome. ``model/gen_cases.py`` writes the standard test cases into
``tests/cases/``. Run the model's tests with::

    python3 -m unittest discover -s model -v

Each case folder holds three plain hex files, one word per line, with no
comments and no addresses.

.. list-table:: Case files
   :header-rows: 1
   :widths: 14 86

   * - File
     - Line format
   * - ``in.hex``
     - One input beat per line, 44 hex digits: [127:0] tdata, [143:128]
       tkeep, [146:144] tdest, [148:147] tuser, [149] tlast, [159:150] zero,
       [175:160] number of the block that the beat belongs to. A beat that
       names no lane carries the number of the block whose data it was meant
       to be. The last line is 44 digits F.
   * - ``out.hex``
     - One output beat per line, 24 hex digits: [63:0] tdata, [64] tlast,
       [79:65] zero, [95:80] block number. The last line is 24 digits F.
   * - ``meta.hex``
     - 8 lines of 8 digits: input beats (without the end line), output beats,
       blocks, expected STATUS, fault-free 64 x 64 blocks, then three zeros.

``in.hex`` lists the beats in a legal order for a simple sender. Each descriptor
comes before its block's data, and each lane's blocks are sent whole (plane,
then segment) in block order. A sender may reorder beats across lanes and move
descriptors earlier within the sender's rules of the interface document. It
must keep each run of beats that starts with a TDEST of LANES or more together
with no other beat of the same kind inside it, because the array drops that
kind up to the next TLAST.

.. list-table:: Standard cases
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Contents
   * - ``workload``
     - 60 blocks of 64 x 64, about 30% cleanup significance, half of the
       candidates becoming significant, segments of about 690 bytes, magref = 1.
       Descriptors run 5 blocks ahead.
   * - ``random1``, ``random2``
     - 40 blocks each of random size (1 and 64 included), densities from 0% to
       100%, random flags, a quarter with raw random segments. Ignored plane
       bits, reserved descriptor bits, descriptor TLAST and the bytes past TKEEP
       are random. ``random2`` also has random TKEEP on descriptor and plane
       beats, and descriptors 40 blocks ahead.
   * - ``directed``
     - The worked example, blocks of 64 x 37, 5 x 64, 1 x 1, 64 x 1, 1 x 64 and
       3 x 5, all-significant and all-empty planes, stuffing in both streams,
       a zero-length segment, magref = 0, causal mode, and crossing streams.
   * - ``errors``
     - Width 65, 128 x 32, height 0, L = 2,049, wrong TDEST on a descriptor, a
       plane run starting with TDEST = 7, a TUSER = 3 beat, a 33-beat plane, a
       short plane, a 2,064-byte segment and a segment shorter than L, then a
       segment run starting with TDEST = 6, a 70-beat plane and a 4,200-byte
       segment, each followed by good blocks.
   * - ``mixed``
     - 50 blocks, one 64 x 64 block in every six and 8 x 8 otherwise.
   * - ``small``
     - 60 blocks of 32 x 32.
   * - ``runahead``
     - 70 blocks of 16 x 16. The first 64 beats are descriptors, the most that
       the run-ahead rule allows.
   * - ``segments``
     - 30 blocks whose segments hold 1,536 to 2,048 bytes, so that each lane's
       ring fills and wraps.

The cases in ``tests/cases/`` are for five lanes. To write them for another lane
count, give ``--lanes N`` (3 to 6) and an ``--output`` folder. The blocks are the
same, and block n is sent to lane n mod N. The three-lane level's cases are
kept in ``tests/cases/lanes3`` (``make cases-lanes3``, checked against the
model in CI by ``make cases-lanes3-check``). Their expected outputs equal the
five-lane ones, and only the order and TDEST of the input beats differ. The
bench's runs at four and six lanes write their cases this way into the build
folder each time they run.
