Run 003: first placement on the planned floorplan
==================================================

The netlist of run 002 (79,419 cells after the reset fix of the lane clock gate)
was placed on the planned floorplan: a die of 3,700 x 1,850 um, five lane slices of
727 um with the segment ring above the loader strip and the plane memory mirrored
at the north edge, and the completion banks and the queue at the east of the south
band. The stages ran on 8 threads in under a minute together.

The loaders and FIFOs of a lane came to about 0.11 mm2 after the scan swap, which
an 80 um strip cannot hold, so the loader strip was widened to 280 um and the
south band ends 40 um above the banks. Placement regions steer each lane's loaders,
FIFOs and input stage into its strip during global placement.

.. list-table::
   :header-rows: 1

   * - Figure (ss_100C_1v60, ideal clocks, estimated wires)
     - After design repair
     - After timing repair
     - Placed
   * - clk WNS
     - -0.988 ns
     - -0.030 ns
     - -0.157 ns
   * - clk TNS
     - -162.6 ns
     - -0.09 ns
     - -1.54 ns
   * - clk failing endpoints
     - 585
     - 4
     - 21
   * - Reset-pin paths, WNS
     - -3.661 ns
     - -0.854 ns
     - -0.877 ns

Every failing clk endpoint is an SCE pin fed from the ``scan_en`` port, which the
layout's constraints gave the streams' 3.8 ns input delay. Paths that start at
registers and macros have +0.099 ns. The reset-pin misses all start at the static
``test_mode`` port and pass the reset synchronizers' test mux; paths from the
synchronizers themselves have +2.1 ns. The placed clk WNS is inside the -0.48 ns
goal for this stage.

Utilization (cells, taps and macros over the core) was 60.1% at the floorplan,
62% after the scan swap and 64.6% placed, with 138,455 instances (45,731 taps, 19,495
flops, 13,221 repair buffers). Scan: 8 chains of 2,436 or 2,437 flops; ``scan_en``
reaches 19,500 pins through 1,808 buffers.

Global routing of the placed design (clock nets left out) ended with a total
overflow of 25,760, most of it on met2 and met4:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            568929        200480           35.24%             7 /  0 / 1572
   met2            589489        244493           41.48%             0 /  7 / 15210
   met3            629241        256616           40.78%             2 /  0 / 789
   met4            588065        115886           19.71%             0 /  3 / 8189
   Total          2375724        817475           34.41%             9 / 10 / 25760
   Tightest area (1435.2, 910.8) (1462.8, 938.4) um: 211% of what detailed routing
   can fill; 5.2% of the die is above 100%.

All of it lies in the ring row. The rings block met1 to met4 over 683 um of each
727 um slice, and every net between the loader strip and the lane logic (completion
words, start fields, the plane memory's write bus) must pass one of six 44 um
channels. Widening the inner channels and changing the density target did not
help in trial runs.

Decision: swap the two memories of each slice (plane memory at the bottom, ring
at the north edge), which leaves 272 um channels beside each plane memory for the
nets between the strip and the lane logic. A trial of that order overflowed by
4,150 with clk still met. Run 004 records the change.

Not run here: the clock tree, detailed routing and hold.
