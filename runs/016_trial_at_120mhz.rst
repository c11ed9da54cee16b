Run 016: release 1.2's design at 8.333 ns
==========================================

The first step towards the 120 MHz grade laid out release 1.2's RTL (commit
9ae6126, the release 1.2 patches folded into ``rtl/``) with ``clk`` at 8.333 ns
and nothing else changed: release 1.1's floorplan, scan, clock trunk and repair.
Synthesis, placement, the tree, routing, the flow's repair round and the GDS ran
in a separate worktree with its own build folder, at 8 threads and placement
seed 1. The sign-off command then judged slack, electrical rules and clocks on
the routed layout (``--only slack,electrical,clocks``).

Synthesis gave 81,017 cells, 19,488 of them registers, and estimated 1.22 ns to
spare at 8.333 ns. The worst path by its estimate was the column loop
(``u_forward_reader.remaining[6]`` to ``u_column_decoder.window_count[5]``).

Worst paths by class
--------------------

The class report (``flow/path_classes.tcl``) gives the worst setup path of each
class at the slow corner. Placed timing uses ideal clocks and estimated wires,
the tree stage propagated clocks and estimated wires, and the routed stage the
flow's extraction.

.. list-table:: Worst setup slack by class, ns, slow corner
   :header-rows: 1

   * - Class
     - Placed
     - After the tree
     - Routed
     - Worst path, routed
   * - Stream inputs
     - +1.312
     - +0.053
     - +0.311
     - ``s_axis_tvalid`` to ``u_input.skid_data[42]``
   * - Stream outputs
     - +2.565
     - +2.012
     - +1.954
     - ``u_output.m_axis_tdata[36]`` to its pin
   * - Plane writes (``din0``)
     - +0.820
     - +0.434
     - +0.201
     - ``g_lane[4].u_lane.u_plane_fifo.read_pointer[2]`` to ``din0[3]``
   * - Plane writes (address, enable, mask)
     - +3.767
     - +3.525
     - +3.502
     - ``u_plane_loader.writing`` to ``csb0``
   * - Ring writes (``din0``)
     - +0.832
     - +0.433
     - +0.140
     - ``g_lane[3].u_lane.u_segment_fifo.read_pointer[0]`` to ``din0[11]``
   * - Ring writes (address, enable, mask)
     - +1.949
     - +1.874
     - +1.602
     - ``u_segment_fifo.read_pointer[0]`` to ``csb0``
   * - Queue writes
     - +5.683
     - +5.566
     - +5.543
     - ``u_queue.ram_write_enable`` to ``web0``
   * - SRAM read ports (address, enable)
     - +2.018
     - +1.834
     - +1.656
     - ``u_forward_reader.words_left[7]`` to ``addr1[7]``
   * - SRAM read data (half cycle)
     - +2.085
     - +2.014
     - +2.047
     - ``u_completion.u_odd_bank`` ``dout1[24]`` to ``read_data[24]``
   * - Column loop
     - +0.905
     - +0.433
     - +0.312
     - ``g_lane[2].u_lane.u_column_decoder.window_count[0]`` to ``window[6]``

The three classes that the plan names are the three worst. The macro write data
starts at the lane FIFO's read pointer, passes the FIFO's head mux and, for the
plane, the 32:1 column select, and runs into a pin that closes at the rising
edge. The stream inputs' worst path is ``s_axis_tvalid`` fanning out to the load
enables of about 150 head and skid flops. Their slack after the tree (+0.053 ns)
is lower than at placement because the tree spreads the registers' arrivals
over 0.70 ns (the builder's estimate, 5.19 to 5.89 ns of insertion delay at the
slow corner), and hold repair at the input registers then took setup slack
from the same paths. Release 1.1's tree runs 15 to 16 cells from the pin to a
register.

The column loop keeps +0.31 ns routed, so its budget of about 6.44 ns of logic
holds on this RTL, and it is left as it is.

Routing and sign-off
--------------------

Global routing ended with 96 gcell edges into the router's held-back share, 6 of
them over the full track count (release 1.1's count at 105 MHz was 81 and 13),
and detailed routing with no violation. The flow's extraction gave setup
+0.140 ns and hold +0.071 ns. The sign-off command's slack check gave setup
+0.299 ns over both modes and three corners, and failed on removal in the shift
mode::

    fail removal/shift/ss_100C_1v60: -0.002963 ns (at least 0), rst_n to u_clk_reset.u_sync.q$_DFF_PN0_/RESET_B; 2 of 1665 endpoints miss
    fail removal/shift/tt_025C_1v80: -0.000858 ns (at least 0), rst_n to u_clk_reset.u_sync.q$_DFF_PN0_/RESET_B; 2 of 1665 endpoints miss

In the shift mode ``rst_n`` is an input timed against ``clk`` from the mean
clock arrival, and the flow's SDC, which bounds the reset as an asynchronous
input, repairs no removal path. The two flops of the ``clk`` reset synchronizer
stand on a leaf that arrives later than the mean. The electrical and clock
checks passed.

Decision
--------

Release 1.2's design meets 8.333 ns routed, but with 0.14 ns on the ring writes
and 0.20 ns on the plane writes, and with a clock tree whose 5.2 to 5.9 ns of
insertion costs about 0.3 ns of OCV on every full-cycle path between lanes. The
three RTL changes of the plan (run 018) and the designed tree (run 017) follow.
