Run 004: swapped lane slices
============================

Run 003 overflowed by 25,760 in the ring row, because the segment rings stood
under the lane logic and blocked met1 to met4 over 683 um of each 727 um slice.
The two memories of each slice were swapped: the plane memory (455.3 um wide) now
stands on the loader strip, port 0 facing the loaders and port 1 the lane logic,
and the ring is mirrored at the north edge, port 1 facing the lane logic and
port 0 a 43.7 um north channel. The nets between the loader strip and the lane
logic now pass the 272 um columns beside the plane memories. At the same time the
layout's constraints gave ``scan_en`` the shift mode's share of the period (2.4 ns
instead of the streams' 3.8 ns) and a false path from the static ``test_mode``,
both with their reasons in the SDC. The netlist had 79,524 cells after the
descriptor queue change.

Three runs followed, each on the diagnosis of the one before.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (met1/2/3/4)
     - Worst
     - Placed clk WNS
     - Global-route estimate
   * - old floorplan, new netlist and SDC
     - none
     - 23,470 (1,063/14,390/491/7,526)
     - 240%
     - met (+1.637 from registers)
     - -1.96 ns
   * - 1
     - swapped slice order
     - 677 (15/569/14/79)
     - 114%
     - met (+0.929)
     - +0.05 ns
   * - 2
     - APB pins and a region for the shared logic
     - 654 (408/83/157/6)
     - 105%
     - met (+1.252)
     - -0.09 ns
   * - 3
     - loader strip of 330 um, 35 um channel west of the queue
     - 99 (50/8/41/0)
     - 102%
     - +1.453 ns
     - +1.09 ns

Run 1's overflow sat in the ring channel at x = 759 um: the APB logic, with no
region, was pulled north by the ``prdata`` pins and legalized into that channel
with its repair buffers, on top of lane 1's ring write bus. Run 2 gave the shared
logic the south band; the overflow moved to the loader strips (60 to 75% full
locally) and the queue's north-west corner. Run 3 widened the strip and opened a
channel west of the queue.

Final figures (ss_100C_1v60, ideal clocks, estimated wires): clk +1.453 ns,
pclk +3.228 ns, reset-pin paths +1.590 ns, hold +0.24 ns before the tree.
Utilization 64.2% of a 6.726 mm2 core; 147,495 instances (45,731 taps, 19,468 scan
flops, 23,106 repair buffers and inverters). The stages took about 40 s, peak
1.33 GB. The floorplan check passes its 19 checks and the early sign-off run
(``signoff run --early`` on the placed DEF) passes lock, exceptions, constrained,
sdc and the tap rule.

What is left: 99 tracks of overflow on 98 edges, at most 2 tracks on any edge.
About 35 lie at the queue's north-west corner, where about 210 nets between the
completion logic and the banks and 83 queue nets must pass the queue; about 44 lie
in lane 3's loader strip, where the ring write bus and the start bus turn north;
the rest are scattered in the strips of lanes 0 to 2. 227 drivers miss the 0.5 ns
slew limit after legalization (up to 1.07 ns), which repair after the clock tree
is expected to take. Both go to the clock-tree and routing runs.
