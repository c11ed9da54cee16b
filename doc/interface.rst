Bullhead-RPD interface
======================

You drive Bullhead-RPD through one 128-bit AXI4-Stream input, which carries
descriptors, cleanup significance planes and refinement segments, and you take
its results from one 64-bit AXI4-Stream output. A 32-bit APB3 port holds the
control, status and block count registers. This document gives everything that
is visible at the ports, so that you can verify the design from it. The figures
are for ``LANES`` = 5 unless a line says otherwise. ``clk`` runs at 105 to
120 MHz, and every time given here holds over that whole range, because it is
worked out at 105 MHz (9.523 ns).

Ports
-----

The module header lists the ports in the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 24 6 9 12 49

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 105 to 120 MHz (9.523 to 8.333 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - Reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - Reset of the ``pclk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - Descriptor, plane or segment data
   * - ``s_axis_tkeep``
     - in
     - 16
     - clk
     - Valid bytes of a segment's last beat
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - Kind: 0 descriptor, 1 plane, 2 segment, 3 reserved
   * - ``s_axis_tdest``
     - in
     - 3
     - clk
     - Lane
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a plane or segment
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Beat accepted, from a register
   * - ``s_axis_lane_ready``
     - out
     - LANES
     - clk
     - Lane can take data, one bit per lane, from registers
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - Refinement and sign bits of 32 samples, from registers
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of a block, from a register
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Beat valid, from a register
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Output accepted
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - APB ready and error
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode
   * - ``scan_en``
     - in
     - 1
     - scan
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - Scan chain outputs

``scan_in`` is unread and ``scan_out`` is tied low in the RTL. The chains are
stitched in the layout.

Input stream
------------

A beat transfers when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at
a rising edge of ``clk``. ``s_axis_tuser`` gives the kind of the beat and
``s_axis_tdest`` the lane.

Blocks are numbered by their descriptors, from 0 after a reset of the ``clk``
domain. Block n belongs to lane n mod LANES, and its data must be sent with
TDEST = n mod LANES. For each lane and kind, the planes and segments are taken
in the order of that lane's blocks, and each plane and each segment ends with
its own TLAST.

Descriptor
~~~~~~~~~~

A descriptor is one beat. TLAST and TKEEP are ignored on it.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - W
     - Width, legal 1 to 64
   * - [15:8]
     - H
     - Height, legal 1 to 64
   * - [16]
     - magref
     - 1 when the MagRef pass is present, 0 to output MagRef bits as 0
   * - [17]
     - causal
     - 1 for vertically causal mode
   * - [31:18]
     - reserved
     - Ignored
   * - [47:32]
     - L
     - Segment length in bytes, legal 0 to 2,048
   * - [127:48]
     - reserved
     - Ignored and not stored

Plane
~~~~~

A plane is ceil(H/2) beats, with TLAST on the last. Beat q carries sample rows
2q and 2q+1: bit (r x 64 + c) is the cleanup significance of sample (row 2q+r,
column c), with 1 for significant. Bits of columns at or past W and of rows at or
past H are ignored, and so is TKEEP.

For a 5 x 6 block the plane is three beats. Beat 1 carries row 2 in bits [4:0]
and row 3 in bits [68:64]. All other bits are ignored.

Segment
~~~~~~~

A segment beat carries 16 bytes. Byte i is in bits [8i+7:8i], and byte 0 is first
in stream order. TKEEP is all ones on every beat but the last. On the last beat
(TLAST) TKEEP is a contiguous low-byte mask of 0 to 16 bytes, and the bytes it
leaves out are ignored. A zero-length segment is one beat with TKEEP = 0. The
received length is 16 x (beats - 1) + the number of ones in the last TKEEP.
TKEEP is examined on the last beat only.

For L = 20 the segment is two beats. The second has TKEEP = 0x000F and carries
bytes 16 to 19 in bits [31:0].

Lane ready
~~~~~~~~~~

``s_axis_lane_ready[k]`` is high while both input FIFOs of lane k can take at
least four more beats, counting the beats already in flight. Each cycle of the
last k + 4 in which the bit was high counts as a beat in flight, sent or not, so
the bit of a lane that is sent nothing is high five cycles in every k + 6. It
comes from a register, so you may sample it and send in the same cycle.

The array can take a beat every cycle, descriptors included.
``s_axis_tready`` is low only while the ``clk`` domain is in reset, while a
descriptor finds the descriptor queue full, and while a data beat waits for a
lane that has no room. The queue holds 64 descriptors, and an entry is freed
when its block starts. If you send data only to lanes whose ready bit is high,
``s_axis_tready`` therefore falls only for a reset or a full queue.

Sender's rules
~~~~~~~~~~~~~~

A sender must keep these rules. The array then never stops the stream for one
lane while another lane could take data.

1. A block's descriptor is sent before any of its data.
2. Data beats go only to a lane whose ``s_axis_lane_ready`` bit is high in the
   cycle of the transfer. A beat offered while the bit is high keeps this rule
   until it is taken, even if the bit falls meanwhile. If you break this rule,
   ``s_axis_tready`` stays low until the lane has room, and no data is lost.
   The lane may then never get room, and the stream stops for good.
3. For each lane, the whole plane and the whole segment of one block are sent
   before any data of that lane's next block. One ready bit serves both kinds,
   so a sender that sent several segments ahead of a lane's first plane could
   fill the segment FIFO and hang the array.
4. The descriptor of block n may be sent only when n - m <= 63, where m is the
   oldest block whose data has not all been sent. This keeps the descriptor
   queue from filling while an older block still waits for data.
5. Every block, faulty or not, gets its plane and its segment, each of at least
   one beat and ending with TLAST.

Beats may be interleaved across lanes in any order that keeps these rules.
Within a block the order of plane and segment beats is free as well. It decides
how far the lane's two loads overlap, and with it the lane's period, which the
specification bounds in section "Block time". A run of beats that starts with a
TDEST of LANES or more is dropped up to its TLAST whatever the TDEST of its
later beats, so keep beats of the same kind for other lanes out of such a run.

Output stream
-------------

Blocks leave in the order of their numbers. A block of W x H is sent as stripes
s = 0 to ceil(H/4) - 1 in order, and each stripe is ceil(W/8) beats. Beat b of
stripe s carries columns 8b to 8b+7 of rows 4s to 4s+3:

- ``m_axis_tdata[8j + 2r]`` is the refinement bit of sample (row 4s+r, column
  8b+j),
- ``m_axis_tdata[8j + 2r + 1]`` is its sign bit,

for j = 0 to 7 and r = 0 to 3. Bits of samples outside the block are 0. TLAST is
high on the last beat of each block. A block is ceil(H/4) x ceil(W/8) beats,
which is 128 beats for 64 x 64. You may hold ``m_axis_tready`` low for any time
without loss.

.. list-table:: Packing examples
   :header-rows: 1
   :widths: 14 86

   * - Block
     - Beats
   * - 5 x 6
     - Two beats, one per stripe. Beat 0 carries rows 0 to 3. The bit of sample
       (row 2, column 4) is bit 36 and its sign is bit 37. Bits 40 to 63
       (columns 5 to 7) are 0. Beat 1 carries rows 4 and 5 (r = 0 and 1), so
       bits 8j+4 to 8j+7 are 0 for every j. The bit and sign of sample (row 5,
       column 0) are bits 2 and 3. TLAST is on beat 1.
   * - 64 x 64
     - 128 beats. Beat 8s + b carries stripe s, columns 8b to 8b+7. Sample (row
       37, column 45) is in stripe 9 (r = 1) and beat 8 x 9 + 5 = 77, with its bit
       at 8 x 5 + 2 = 42 and its sign at 43. TLAST is on beat 127.

The low 32 bits of a beat are the even completion word (columns 8b to 8b+3) and
the high 32 bits the odd word (columns 8b+4 to 8b+7).

Errors
------

DESC_RANGE, ROTATION, BAD_DEST and BAD_KIND are set when the beat reaches the
input checks, which can wait behind a descriptor that meets a full queue.
PLANE_LENGTH and SEGMENT_LENGTH are set when the block starts, which can be
long after its data arrived. Each error sets a sticky bit of STATUS. A faulty
block still goes out in its order, as ceil(H/4) x ceil(W/8) zero beats when W
and H are legal, or as exactly one zero beat otherwise, with TLAST on its last
beat. Its plane and segment are consumed
to their own TLASTs and freed as usual, so the lane's later blocks are
unaffected.

.. list-table::
   :header-rows: 1
   :widths: 34 17 49

   * - Condition
     - STATUS bit
     - Outcome
   * - Descriptor with W or H outside 1 to 64
     - DESC_RANGE
     - Block faulty, one zero beat
   * - Descriptor with L over 2,048
     - DESC_RANGE
     - Block faulty, zero beats for W x H
   * - Descriptor with TDEST below LANES but not n mod LANES
     - ROTATION
     - Block faulty, zero beats for W x H. Its data still goes to lane n mod
       LANES
   * - Descriptor with TDEST of LANES or more
     - BAD_DEST
     - Beat dropped. It takes no block number
   * - Plane or segment beat with TDEST of LANES or more
     - BAD_DEST
     - Beat dropped, and every later beat of that kind, whatever its TDEST, up
       to and including the next TLAST of that kind
   * - Beat with TUSER = 3
     - BAD_KIND
     - That beat alone dropped. Its TDEST and TLAST are not examined
   * - Plane of other than ceil(H/2) beats
     - PLANE_LENGTH
     - Block faulty. Beats past 32 are dropped up to TLAST
   * - Received segment length other than L, or over 2,048
     - SEGMENT_LENGTH
     - Block faulty. Bytes past 2,048 are dropped up to TLAST

A block whose descriptor is faulty (DESC_RANGE or ROTATION) is not checked for
PLANE_LENGTH or SEGMENT_LENGTH. Its data is consumed and freed without checks.

APB registers
-------------

The APB port has zero wait states: ``pready`` is high in every access phase
while the ``pclk`` domain is out of reset. ``pslverr`` is valid in the access
phase. The whole 12-bit ``paddr`` is decoded.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5250_0200 + LANES
     - Identification: bits 15:8 the design revision, bits 7:0 LANES
       (0x5250_0205 for five lanes). Always accessible
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - Bit 0 enable: dispatch starts blocks only while it is 1. Bits 31:1 read 0
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - Sticky error bits: 0 DESC_RANGE, 1 BAD_DEST, 2 ROTATION, 3
       PLANE_LENGTH, 4 SEGMENT_LENGTH, 5 BAD_KIND. Bit 6 IDLE (read-only).
       Bits 31:7 read 0
   * - 0x00C
     - BLOCKS
     - RO
     - 0x0000_0000
     - Count of blocks whose last beat has left ``m_axis``, wrapping at 2^32

The design revision in ID is 1 in releases 1.0 and 1.1 (ID 0x5250_0105) and 2
from release 1.2 (ID 0x5250_0205). STATUS bit 6 exists from release 1.2, and
release 1.1 reads it as 0.

An access to any other offset, unaligned ones included, completes with
``pslverr``. Its read data is 0 and a write is ignored. A write to ID or BLOCKS
is ignored and completes without ``pslverr``.

CTRL, STATUS and BLOCKS live on the ``clk`` side. While the ``clk`` domain is in
reset, or has left it but not yet received CTRL again, an access to them
completes with ``pslverr``, has no effect and reads 0. The ``pclk`` domain sees
``rst_n`` through a 2-flop synchronizer. Accesses to CTRL, STATUS and BLOCKS
that complete at the fifth ``pclk`` edge after ``rst_n`` is asserted (the sixth
when ``rst_n`` falls just before an edge) or later complete with ``pslverr``.
One that completes earlier completes normally with the values from before the
reset. A CTRL write that completes earlier takes effect when CTRL is sent again
after release, and a STATUS clear that completes earlier is lost.

CTRL is held in the ``pclk`` domain and sent to ``clk`` through a handshake. It
is sent again whenever either domain leaves reset. Clearing enable stops new
starts only. Blocks already started finish and leave, and the input keeps
taking beats until the queue or the lanes are full.

Writing 1 to a STATUS bit clears it. The clear is sent to ``clk`` through the
same handshake as CTRL. STATUS and BLOCKS are read from a snapshot that the
``clk`` domain sends continuously through a second handshake, so a read returns a
value that is at most 316.2 ns old. A read made 609.5 ns or more after a clear
shows the clear, unless the error has happened again. Both figures are derived
under "Snapshot age" below.

Idle
~~~~

STATUS bit 6, IDLE, is 1 while the array holds no work: no descriptor in the
queue or being decoded, no beat in the input registers, on the lane bus, in a
lane FIFO or in a loaded lane memory half, and no beat of an accepted block still
to leave ``m_axis``. Poll it before you clear CTRL.enable or assert ``rst_n``, so
that no block is cut. A write to bit 6 is ignored, and writing 1 to bits 5:0
clears them as before.

A read that carries no value reads IDLE as 0, "not idle": one that completes
with ``pslverr`` (during either reset, and after ``rst_n`` until CTRL has been
sent again) and every read of release 1.1, where the bit does not exist. So a 1
always comes from a snapshot of an empty array.

IDLE rides the status snapshot as its 39th bit, so it lags the array. The
worst case is a descriptor accepted on ``s_axis`` just after a snapshot was
taken. With the crossing figures under "Minimum length" the lag is at most:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Step
     - Cycles
     - ns
   * - IDLE's own pipeline in ``clk``: two registers, and one cycle for the
       input port register
     - 3 ``clk``
     - 3 x 9.523 = 28.6
   * - The snapshot in flight completes its round trip before the next is taken
     - 10 ``pclk`` + 10 ``clk``
     - 295.2
   * - The next snapshot crosses into ``pclk``
     - 4 ``pclk`` + 1 ``clk``
     - 89.5
   * - The read's setup phase begins after the capture edge
     - 1 ``pclk``
     - 20.0
   * - Total
     - 15 ``pclk`` + 14 ``clk``
     - 433.3

This rounds up to 22 ``pclk`` cycles (440 ns). A read of STATUS whose setup
phase begins 22 ``pclk`` cycles or more after the ``clk`` edge that accepted a
descriptor, after the last beat of a block left ``m_axis``, or after ``rst_n``
was released, shows that change in IDLE, unless the array has changed again in
the meantime. The bound holds for ``clk`` at 105 MHz or faster and ``pclk`` at
50 MHz or slower, where the 14 ``clk`` cycles stay within 7 ``pclk`` cycles.
Firmware that cannot see the acceptance edge should count from the moment its
last descriptor beat was handed to the upstream stream.

To drain the array before a reset, stop sending, wait 22 ``pclk`` cycles after
the last beat that you sent, then poll STATUS until IDLE reads 1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - State
     - IDLE
   * - Both resets released, CTRL sent, nothing sent since
     - 1
   * - A plane or segment run being dropped for its TDEST, before its TLAST
     - 1 if nothing else is held
   * - Descriptors queued with CTRL.enable low
     - 0 until enable is set and their blocks have left
   * - Faulty blocks in flight
     - 0 until their zero beats have left ``m_axis``
   * - Data beats for a lane that has no descriptor, in its FIFO or loaded
       into a memory half
     - 0 until a descriptor uses them or ``rst_n`` clears them
   * - A plane or segment without its TLAST
     - 0 until the rest arrives or ``rst_n`` clears it

The last two states never end on their own, so give the poll a time-out and
reset the array anyway when it expires. A full array drains in about 152 us at
105 MHz: 64 queued descriptors and two loaded blocks a lane make 15 blocks of
at most 1,064 cycles on each of the five lanes, when their segments are 1 KB or
shorter (the specification, section "Block time").

Resets
------

Each reset is asserted asynchronously and released through a 2-flop
synchronizer in its own domain. While a domain is in reset, no port of that
domain accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect when asserted alone
   * - ``rst_n``
     - All ``clk`` domain state is cleared. Blocks in flight are lost, block
       numbers restart at 0, STATUS and BLOCKS clear. ``s_axis_tready``, every
       ``s_axis_lane_ready`` bit and ``m_axis_tvalid`` are low during the reset.
       APB accesses to CTRL, STATUS and BLOCKS that complete at the fifth
       ``pclk`` edge after assertion or later complete with ``pslverr``. CTRL
       keeps its APB value. After release the ``clk`` copy of enable stays 0
       until CTRL has been sent again, at most 15 ``clk`` and 8 ``pclk``
       cycles (302.8 ns) later, so no block starts on a stale value.
   * - ``presetn``
     - The APB registers return to their reset values (CTRL enable = 1) and
       ``pready`` is low. Traffic on ``clk`` continues with the last enable
       value it received. A CTRL write or STATUS clear that is still crossing
       is either applied during the reset or lost. After release CTRL is sent
       to ``clk`` again.

A transfer between the clocks never lands after the reset that it met is
released. The receiving half of each handshake takes only a request raised
after its own reset ended, and acknowledges without delivering one that was
already up. So a CTRL write or STATUS clear in flight when ``rst_n`` is asserted
does not reach the ``clk`` domain after release. CTRL is sent again with its
current value instead, and the clear is lost with the STATUS bits that the
reset clears. A snapshot in flight when ``presetn`` is asserted is dropped, and
the next one is taken. A transfer whose sending side is reset either arrives
within that reset or is lost.

Minimum length
~~~~~~~~~~~~~~

Each reset must be asserted for at least 320 ns, which is 16 ``pclk`` cycles,
or 34 ``clk`` cycles at 105 MHz and 39 at 120 MHz. It must last until the other
domain's half of any handshake in flight has seen the reset through its
synchronizer and returned to idle, which is one handshake round trip.

A crossing takes one source cycle to launch, up to three destination cycles to
pass the 2-flop synchronizer, and one destination cycle to act. A four-phase
handshake makes two crossings each way:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Crossing
     - ns each
     - Total
   * - ``pclk`` to ``clk`` (request up, request down): 20 + 4 x 9.523
     - 58.1
     - 116.2
   * - ``clk`` to ``pclk`` (acknowledge up, acknowledge down): 9.523 + 4 x 20
     - 89.5
     - 179.0
   * - Round trip
     -
     - 295.2

295.2 ns rounds up to 15 ``pclk`` cycles (300 ns). One more cycle covers the
spread of the asynchronous assertion through the reset tree, giving 16 cycles,
320 ns. That is 33.6 and so 34 ``clk`` cycles at 105 MHz, and 38.4 and so 39 at
120 MHz, where the round trip is shorter.

Snapshot age
~~~~~~~~~~~~

The snapshot handshake runs without pause, and each of its four steps starts at
the register edge that ended the step before. No launch cycle is added, so each
step takes at most four cycles of the receiving clock. A snapshot is loaded at
most 8 ``pclk`` and 8 ``clk`` cycles (236.2 ns) after the one before, and the
CTRL handshake repeats in the same time.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ns
   * - One snapshot loop, 8 x 20 + 8 x 9.523
     - 236.2
   * - The next snapshot crosses into ``pclk`` and answers the read, 4 x 20
     - 80.0
   * - Age of a read
     - 316.2
   * - A clear waits for a CTRL transfer sent at its own completion edge
     - 236.2
   * - The clear crosses into ``clk``, 4 x 9.523
     - 38.1
   * - It lands in STATUS, and the next snapshot is loaded, 2 x 9.523
     - 19.0
   * - That snapshot reaches a read, one age
     - 316.2
   * - A clear shows in every read
     - 609.5

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` is released, ``s_axis_tready`` and the lane ready bits rise no
earlier than the third ``clk`` edge after release, when the synchronizer has
released the domain. A beat that you offer earlier waits with TVALID high.
``m_axis_tvalid`` stays low until a block has been decoded.

An access that is set up while ``presetn`` is asserted, or before the second
``pclk`` edge after its release, waits with ``pready`` low and completes at the
fourth ``pclk`` edge after release (the fifth when ``presetn`` rises just
before an edge). ID reads its constant, and such an access to CTRL, STATUS or
BLOCKS completes with ``pslverr``. An access to CTRL, STATUS or BLOCKS in the
first 32 cycles of the APB clock after either reset ends (640 ns in functional
use) may complete with ``pslverr``. From then on it completes normally.

The longest case is ``presetn`` released while a snapshot request is up. With
the crossing times given under "Minimum length", it takes up to 582.8 ns:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ns
   * - ``presetn`` through its synchronizer, 3 ``pclk`` cycles
     - 60.0
   * - Receiving half settles, 2 ``pclk`` cycles
     - 40.0
   * - Old snapshot request acknowledged and dropped (acknowledge up, request
       down, acknowledge down)
     - 58.1 + 89.5 + 58.1
   * - New snapshot crosses, and the clk side is seen alive one cycle later
     - 89.5 + 20.0
   * - CTRL sent and acknowledged, and the registers opened one cycle later
     - 58.1 + 89.5 + 20.0

582.8 ns rounds up to 30 ``pclk`` cycles, and two more cover the assertion
spread, giving 32.

Test mode
---------

``test_mode`` may change only while both resets are asserted. When it is 1:

- the ``pclk`` domain is clocked from ``clk`` through a test clock mux,
- both internal resets follow ``rst_n`` directly, and ``presetn`` must be high
  whenever ``rst_n`` is, because it still clears the two flops of its
  synchronizer, which are on a scan chain,
- ``scan_en`` = 1 shifts the 8 scan chains, and it also turns on every lane's
  clock gate.

In functional use tie ``test_mode`` and ``scan_en`` to 0. ``scan_en`` may be 1
only while ``test_mode`` is 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - APB write to CTRL while the previous CTRL value is still crossing
     - The APB register takes the new value at once and reads it back. The
       handshake sends the latest value when the current transfer ends, so an
       intermediate value may never reach ``clk``. No wait state and no
       ``pslverr``.
   * - Two STATUS clears before the first has crossed
     - The clear masks are ORed and both take effect.
   * - STATUS clear in the same ``clk`` cycle that the error sets the bit
     - The set wins and the bit stays 1.
   * - STATUS read soon after a clear
     - The read returns the snapshot, which can still show the bit for up to
       609.5 ns.
   * - Two lanes writing the completion banks in one cycle
     - Each bank takes one word a cycle. Words for different banks are both
       written. For the same bank the lane of the oldest block wins and the
       others wait their turn. The order among the others is free and does not
       change the output.
   * - Output read and lane write in one completion bank
     - They use different ports. A word is read only in a cycle after it was
       written, never in the same cycle.
   * - Forward and backward readers on the ring's read port
     - When both readers ask in one cycle they are served in turn. Both hold
       two words ahead, so the decode is the same whichever order they are
       served in.
   * - Segment loader and readers in one ring
     - The loader writes only words that hold no byte of the segment being
       decoded, because each segment starts on a new 32-bit word of the ring.
   * - Plane loader writing one half while the decoder reads the other
     - No conflict. The loader never writes the half being decoded, and a half
       is freed only when the decoder has read its last byte.
   * - Descriptor write and dispatch read of the queue
     - Dispatch reads an entry only from the cycle after it was written, so the
       same address is never written and read in one cycle.
   * - Beats for a lane whose ready bit is low
     - ``s_axis_tready`` stays low until the lane has room. The beat is kept and
       every other beat waits behind it.
   * - Descriptor while the queue is full
     - ``s_axis_tready`` stays low until a block starts and frees an entry.
