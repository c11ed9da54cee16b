Run 008: clock tree skew on the routed layout
=============================================

The clock report (``make flow-clock-report``) read the routed layout of run 007
in both modes at the slow, typical and fast corners. Insertion delay and skew
over clk's 19,393 register clock pins, from the report of commit 7a23194:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register arrivals (ns)
     - Register skew (ns)
     - SRAM against its registers (ns)
     - Worst clock transition (ns)
   * - ss_100C_1v60
     - 4.392 to 5.067
     - 0.213
     - 0.137
     - 0.340
   * - tt_025C_1v80
     - 2.431 to 2.800
     - 0.113
     - 0.107
     - 0.207
   * - ff_n40C_1v95
     - 1.624 to 1.874
     - 0.078
     - 0.080
     - 0.149

pclk's 101 registers spread over 0.008 ns at the slow corner. The five lane
clock gates each drive 1,058 registers, spread over 0.103 to 0.142 ns at the
slow corner; the rest of clk's registers, on the tree's root, over 0.168 ns.
The SDC sets no clock transition limit, so the 0.5 ns of the cells' own limit
applies, and the tree keeps 0.16 ns of it.

The register skew at the slow corner is over the 0.2 ns that the tree was built
to, in both modes (the shift mode runs the same tree). Three trials in scratch
copies, each from the placed design of run 007:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - The builder's bound at 0.15 ns
     - The same tree and the same 0.213 ns; the builder reported a tree of
       0.114 ns before routing both times.
   * - A bound of 0, which asks for no skew on purpose
     - A tree of 0.248 ns before routing, and global routing then left two
       edges over their full track count.
   * - The router's own tree repair on the routed database, bound at 0.18 ns
     - Its round reached 0.272 ns and was undone; 0.219 ns by its own measure
       stayed.

The router's own lines for these are in tools/logs/run008_tree.txt. None was
kept. Setup and hold pass in every mode at every corner in sign-off (run 009),
so the miss costs no slack. It stays listed in ``signoff/pending`` as
``clock-tree/func-slow-clk/register-skew`` and its shift twin, and the clock
report passes in CI only while the listed misses are exactly the ones that fail.
Not tried: a tree with the lane gates' branches built apart and balanced by
hand.
