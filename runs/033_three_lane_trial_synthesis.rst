Run 033: trial synthesis of the three-lane level
================================================

The three-lane level is release 2.1's RTL with ``RPD_LANES=3`` from its design
description (``designs/bullhead_rpd_3lane.json``). It was synthesized with the
cell list at the slow corner at 8.333 ns, with the same script, aim and
register policy as the five-lane level:

::

    make LEVEL=bullhead_rpd_3lane synth

Synthesis took 13 s on four threads. A first trial that set the top's
``LANES`` parameter instead of the define gave the same netlist, line for line
below the tool's header. The five-lane netlist that the same commit builds is
byte for byte release 2.1's (SHA-256 edaf5058...).

::

    cells 40692
    registers 13211
    area 2677776.785
    worst slack 0.3908
    total negative slack 0.0000

The area includes the nine macros (2,223,222 um2), so the standard cells take
454,555 um2. The worst estimated path is lane 1's backward reader address,
+0.39 ns at 8.333 ns with ideal clocks, where the five-lane netlist reports
-0.33 ns. With the layout estimate (tree, wires and port buffers) the clock is
met with 1.41 ns to spare, as in the five-lane level.

.. list-table:: Size against the plan and the five-lane level
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Three lanes (this run)
     - Five lanes (release 2.1)
   * - Synthesized cells
     - about 42,000
     - 40,692
     - 62,747
   * - Registers
     - not estimated
     - 13,211
     - 20,646
   * - Clock gates
     - not estimated
     - 102
     - 164
   * - Standard-cell area (um2)
     - 0.74 mm2 with taps, after layout
     - 454,555
     - 708,111
   * - Macros
     - 9
     - 9 (2.223 mm2)
     - 13 (3.199 mm2)

The two extra lanes of the five-lane level take 22,055 cells, 7,435
registers and 253,556 um2, so a lane with its input stage and its share of
the completion logic is about 11,030 cells, 3,720 registers and 126,800 um2.
The shared logic is then about 7,610 cells, 2,060 registers and 74,200 um2. The plan
counted 10,250 cells a lane and 11,500 shared, from run 002's split of release
1.0; that split put part of each lane's input stage and completion share with
the shared logic. The count is 3.7% under the estimate, and the size check's
ceiling (1.5 times the locked 56,000) is 2.06 times the measured count.

The specification now gives the measured figures in its section on the
three-lane level. Nothing else was checked in this run: the path classes at
placement are in run 035.
