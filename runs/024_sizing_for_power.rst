Run 024: sizing for power after the gates
=========================================

With the gates and the tree of run 023 in place (commit 3cb7311, seed 1), the
sign-off command's slack and power checks read 261.23 mW and +0.411 ns of setup
slack (``--only slack,power``). The last lever of the plan is to give the slack
above the 0.25 ns goal to smaller cells. The routing stage got a sizing step
after its repair on global routes (``repair_timing -recover_power``, with a
setup margin), off by default and switched on for a trial with
``FLOW_POWER_RECOVERY=100``. Three trials ran, each a whole layout in a folder of
its own at 8 threads, judged by the same two checks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells resized by the step
     - Power (mW)
     - Clock, combinational (mW)
     - Setup, hold (ns)
   * - No sizing (the kept layout)
     - none
     - 261.23
     - see run 025
     - +0.411, +0.122
   * - Margin 0.45 ns, test inputs free
     - 0
     - 261.35
     - not read
     - +0.408, +0.123
   * - Margin 0.3 ns, test inputs held at 0
     - 0
     - not judged
     - not judged
     - not judged
   * - Margin 0.2 ns, test inputs held at 0
     - 6,048 (3,729 up, 2,319 down)
     - 262.18
     - 41.72, 29.27
     - +0.309, +0.127

In the first trial the worst path on global routes was ``scan_en`` to the lane
gates' test pins (-0.016 ns), which the flow's constraints leave free and the
sign-off's modes hold constant. Below its margin, the step gives no slack away,
so it sized nothing. The power still differs by 0.12 mW, since that trial ran
the step's legalization and incremental global routing and the kept layout did
not. The step then held ``scan_en`` and ``test_mode`` at
their functional values. In the second trial the worst functional path on global
routes was +0.280 ns, under the 0.3 ns margin, and again nothing was sized; the
layout was not finished. In the third, with the margin at 0.2 ns, the step
resized 6,048 cells, but it sizes for slack and area together and took 3,729 of
them up. The power rose by 0.95 mW, most of it in the clock tree (the trees and
pads were evened out again around the new cells), and the setup slack fell by
0.10 ns.

Sizing gained nothing, so release 2.1 leaves it off
(``power_recovery_percent 0``). The setting stays, with the test inputs held,
for a later trial with a step that sizes down only. The 300 mW goal is met by
the gates alone.
