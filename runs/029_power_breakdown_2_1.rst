Run 029: power breakdown of release 2.1 by register bank
=========================================================

Run 021 gave the bank breakdown with load shares for release 2.0's names. The
bank monitor (``tb/bank_loads.sv``) now names release 2.1's banks, 222 of at
least 16 flops, and a gated bank loads in the cycles where its gate's enable
is high. ``scripts/power_breakdown.py`` fails where a bank of 16 or more flops
has no monitor entry, or where the RTL and bench differ from the sign-off run's.
The breakdown read the sign-off folder of run 028, the rebuild of release 2.1,
since release 2.2 was not released (run 027):

::

    make power-breakdown POWER_RUN_DIR=build/releases/1406ceb/build/signoff/bullhead_rpd

The instance table sums to 183.226 mW, and the 13 macros' fixed 6 mW each make
up the command's 261.226 mW. The command's split (clock 41.715, sequential
42.220, combinational 28.313, macro 148.979 mW) is rebuilt from the table to
every digit. The simulator ran the workload in the monitor in 1 s, 14,216
``clk`` cycles.

.. list-table:: Before and after the gates, mW
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 021)
     - Release 2.1 (this run)
   * - Total
     - 349.23
     - 261.23
   * - Clock
     - not recorded
     - 41.71
   * - FIFO and word-queue entries' flops (11,200)
     - 53.35
     - 1.80
   * - Banks of 16 or more flops that meet the gating rule
     - 161 of 222
     - 2 of 222 (the ``pclk`` banks)

.. list-table:: Largest banks of release 2.1 by bank power (flops, data cells and clock cells)
   :header-rows: 1

   * - Bank
     - Flops
     - mW
     - Load share
     - Gate
   * - ``u_input.g_stage[0..4].stage``, each
     - 138
     - 1.15 to 1.31
     - 100%
     - no: loads too often
   * - ``u_input.head``, ``port``, ``skid``, ``reserve``, each
     - 150
     - 0.98 to 1.25
     - 100%
     - no: loads too often
   * - ``u_completion.write_ports``
     - 82
     - 1.12
     - 100%
     - no: loads too often
   * - ``g_lane[*].u_column_decoder.window``, each
     - 40
     - 0.83 to 1.00
     - 92.2 to 97.8%
     - no: loads too often
   * - ``g_lane[*].u_plane_loader.upper_rows``, ``lower_rows``, each
     - 128
     - 0.71 to 0.73
     - 44.6 to 45.9%
     - no: loads too often

.. list-table:: Gated banks by kind, release 2.1
   :header-rows: 1

   * - Banks
     - Count
     - Flops
     - Flops mW
     - Clock cells mW
     - Load share
   * - Plane FIFO entries
     - 40
     - 5,160
     - 0.729
     - 0.228
     - 0.34%
   * - Segment FIFO entries
     - 40
     - 5,360
     - 0.782
     - 0.219
     - 0.46%
   * - Word queue entries
     - 20
     - 680
     - 0.285
     - 0.276
     - 5.40%
   * - Completion hold entries
     - 5
     - 165
     - 0.252
     - 0.198
     - 21.61%
   * - Input stages' spare entries
     - 5
     - 690
     - 0.079
     - 0.017
     - 0% (the workload never loads them)
   * - ``s_stage`` of the column decoders
     - 5
     - 365
     - 0.594
     - 0.323
     - 21.61%

The 159 gated banks hold 13,906 flops and take 6.88 mW, 3.34 mW of it in their
flops. The two banks that still meet the rule are the ``pclk`` banks of run 021,
``u_status_crossing.destination_data`` (39 flops, 14.92%) and ``u_apb.prdata``
(32 flops, 0.12%), about 0.15 mW together, and they stay ungated
(pending row ``pclk-banks-ungated``). The whole tables are
``report/breakdown.rst`` in the folder that ``POWER_DIR`` names (``build/power_breakdown`` unless set).

The block counter's gates also open during reset, so its load counts include
reset cycles (107 and 47, against 60 and 0 after reset). Two 32-flop banks
(``u_queue.head_word``, ``u_queue.u_ram.read_data``) have 30 flops in the
netlist, as in release 2.0. Not measured: glitch power, and banks under 16 flops
(656 banks, 2,524 flops, 14.1 mW).
