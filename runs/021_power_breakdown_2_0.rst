Run 021: power breakdown of release 2.0
=======================================

Release 2.1 starts from the power figures of release 2.0's sign-off run (run 020,
layout of commit 18e6bef), to decide which register banks get clock gates. The
sign-off command's power check ran on the workload (``test=workload``, 14,216
``clk`` cycles at 8.333 ns) at the typical corner, and wrote its figures and a
table of every instance. ``make power-breakdown`` sums that table by unit and by
register bank (``scripts/power_breakdown.py``), and a monitor beside the locked
bench (``make bank-loads``, ``tb/bank_loads.sv``) counts in how many cycles each
bank's load enable is true on the same run, on release 2.0's RTL.

The command's figures
---------------------

.. list-table:: Power on the workload, release 2.0, mW
   :header-rows: 1

   * - Figure
     - mW
   * - Total
     - 349.23
   * - Clock (tree cells and gates)
     - 62.89
   * - Sequential (flops)
     - 105.98
   * - Combinational
     - 31.40
   * - Macro
     - 148.96
   * - Internal
     - 209.01
   * - Switching
     - 62.04
   * - Leakage
     - 0.18

The instance table sums to 271.23 mW, equal to internal, switching and leakage.
The other 78.00 mW are the fixed 6 mW that the specification adds for each of the
13 SRAMs, so the macro figure is 70.96 mW of the macros' own Liberty power plus
78.00 mW. Neither part moves with the registers' clocks.

By unit
-------

.. list-table:: Power by unit, five lanes summed, mW
   :header-rows: 1

   * - Unit
     - Flops
     - mW
   * - Plane FIFOs
     - 5,200
     - 27.71
   * - Segment FIFOs
     - 5,400
     - 31.46
   * - Word queues
     - 710
     - 4.77
   * - Plane loaders
     - 1,360
     - 10.63
   * - Segment loaders
     - 475
     - 3.19
   * - Readers
     - 1,395
     - 9.31
   * - Column decoders
     - 1,510
     - 19.55
   * - Lane memories (with 60 mW fixed)
     - 200
     - 115.71
   * - Lane clock trees, gates and other lane registers
     - 625
     - 19.13
   * - Input interface
     - 2,015
     - 17.38
   * - Completion pool (with 12 mW fixed)
     - 1,002
     - 35.00
   * - Descriptor queue (with 6 mW fixed)
     - 138
     - 11.39
   * - Output interface, dispatch, APB, crossings
     - 612
     - 3.79
   * - Clock tree shared by several units
     - 0
     - 32.30
   * - Logic shared by several units
     - 0
     - 5.65
   * - Spare cells
     - 332
     - 2.20

A clock or logic cell belongs to the deepest part that all of its loads belong
to. The lanes' FIFOs and word queues hold 11,200 of the 20,978 flops, and their
flops alone take 53.35 mW, all but 0.07 mW of it internal power. A FIFO flop
draws 4.77 uW whether it loads or not, the same as a flop that never loads (the
input stages' spare entries), so this is the clock pin's power. The plan's
estimate was about 62 mW. The hold multiplexers of the entries are exactly
attributable and take 0.60 mW. No clock buffer drives one entry alone; shared
out by the clock pin load that they drive, the leaf buffers' part for the
entries is about 22.5 mW, which is an estimate and not in the tables.

Register banks
--------------

A bank is the group of flops of one RTL register, or of the registers that one
block loads under one condition. Of the 222 banks of at least 16 flops, 161
share one load enable and load in under a quarter of the workload's cycles,
13,976 flops with 66.68 mW of flop power.

.. list-table:: Banks of at least 16 flops, load share on the workload (lane 0 shown, the other lanes within 2 points)
   :header-rows: 1

   * - Bank
     - Flops
     - Clock
     - Load share
     - Rule
   * - Plane FIFO entry (each of 8)
     - 129
     - ``clk``
     - 0.34%
     - gate
   * - Segment FIFO entry (each of 8)
     - 134
     - ``clk``
     - 0.46%
     - gate
   * - Word queue entry (each of 4)
     - 34
     - lane gate
     - 5.40%
     - gate
   * - Block descriptor registers
     - 29
     - ``clk``
     - 0.08%
     - gate
   * - Segment records (each of 2)
     - 31
     - lane gate
     - 0.04%
     - gate
   * - Backward reader head and next words
     - 32 each
     - lane gate
     - 3.3 to 3.4%
     - gate
   * - Forward reader head and next words
     - 32 each
     - lane gate
     - 11.4%
     - gate
   * - Column decoder ``s_stage``
     - 73
     - lane gate
     - 21.6%
     - gate
   * - Plane loader rows (upper, lower)
     - 128 each
     - lane gate
     - 44.6 to 45.9%
     - no
   * - Column decoder window, group, ``d_stage``
     - 24 to 64
     - lane gate
     - 86 to 92%
     - no
   * - Input stage spare entry (each of 5)
     - 138
     - ``clk``
     - 0%
     - gate
   * - Input stage entry (each of 5)
     - 138
     - ``clk``
     - 100%
     - no
   * - Input head, skid and reserve
     - 150 each
     - ``clk``
     - 100%
     - no
   * - Input port register
     - 150
     - ``clk``
     - 100% (no enable)
     - no
   * - Completion hold entries (each of 5)
     - 33
     - ``clk``
     - 21.6%
     - gate
   * - Output queue entries (each of 4)
     - 65
     - ``clk``
     - 13.5%
     - gate
   * - Descriptor queue head word, dispatch start
     - 30, 29
     - ``clk``
     - 0.42%
     - gate
   * - Block counters (high, low)
     - 16 each
     - ``clk``
     - 0%, 0.42%
     - gate
   * - Status crossing source data
     - 39
     - ``clk``
     - 6.2%
     - gate
   * - Status crossing destination data, APB read data
     - 39, 32
     - ``pclk``
     - 14.9%, 0.1%
     - gate by the rule

The input interface's head, skid and reserve banks load in every one of the
14,216 cycles: their enables are true in every idle cycle and with every beat
that moves, and the workload never holds the head. Gated, their gates would stay
open, so they keep the hold multiplexer.

What follows
------------

The FIFO and word-queue entries get their own gates first (run 022), then the
other banks that the rule names on ``clk``. The two ``pclk`` banks save about
0.1 mW together at 50 MHz, and are left for later.

Not measured: banks under 16 flops (657 banks, 2,525 flops, 14.2 mW), and glitch
power, since the command's activity comes from a zero-delay run. The load shares
are of this workload only, which never loads the block counters' high half or the
input stages' spare entries. The macro figures rest on the typical-only SRAM
views and are estimates.
