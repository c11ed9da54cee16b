Run 018: port registers and the macro write paths
=================================================

Run 016 found the three worst classes of release 1.2's RTL at 8.333 ns in the
macro write data and at the stream inputs. Commit f649705 changed the RTL for
each, as the plan proposed:

- every ``s_axis`` input meets one plain register at the port, and the head and
  two skid entries work from those registers, with ``s_axis_tready`` counting a
  beat in flight for every cycle it was high (303 flops at the west end and one
  ready bit a lane);
- the plane loader loads the lower two rows of a stripe into shift registers
  when the stripe's write starts, so ``din0`` of the plane memory comes only
  from flops (128 flops a lane, finding S1 of the design review);
- the segment loader registers the ring's write enable, address and data (42
  flops a lane, finding S3).

The locked bench passed all twelve runs at 8.333 ns with 1,033 cycles per block
(2,379.2 Msamples/s), as before the change; the whole bench's cycle count rose by
5 cycles, the added latency. Coverage reached 100% of the lines and 99.8% of the
branches, and the sign-off command's mutants check passed with the three
survivors of release 1.1 (pending row mutant-survivors), none of them in the
changed RTL. The reset and crossing bench, its self-test, and the runs at LANES =
3 and 6 passed. Synthesis grew from 81,017 to 84,293 cells.

Before and after
----------------

Both rows are routed with the flow's extraction at the slow corner, at
placement seed 1. The "before" layout is run 016 (release 1.1's tree); the
"after" layout is commit 18e6bef, the layout of the release run (run 020),
with the designed tree of run 017.

.. list-table:: Worst setup slack by class, ns
   :header-rows: 1

   * - Class
     - Before (run 016)
     - After
     - Worst path after
   * - Plane writes (``din0``)
     - +0.201
     - +6.341
     - ``g_lane[3].u_lane.u_plane_loader.upper_row_0[1]`` to ``din0[4]``
   * - Ring writes (``din0``)
     - +0.140
     - +3.969
     - ``g_lane[2].u_lane.u_segment_loader.write_data[5]`` to ``din0[5]``
   * - Ring writes (address, enable)
     - +1.602
     - +5.481
     - ``u_segment_loader.write_address[4]`` to ``addr0[4]``
   * - Stream inputs
     - +0.311 (``s_axis_tvalid``)
     - +0.423 (``m_axis_tready``)
     - ``m_axis_tready`` to ``u_output.m_axis_tlast``
   * - Stream outputs
     - +1.954
     - +1.146
     - ``u_output.m_axis_tdata[33]`` to its pin
   * - SRAM read data (half cycle)
     - +2.047
     - +2.477
     - ``u_queue.u_ram`` ``dout1[0]``
   * - Column loop
     - +0.312
     - +0.394
     - ``g_lane[0].u_lane.u_column_decoder.window_count[1]`` to ``window_count[5]``

The macro write paths now start at flops beside the loaders and have more than
4 ns to spare. The ``s_axis`` inputs leave the list of worst paths: their
registers take the pins alone, and the worst stream input is now
``m_axis_tready``, which the plan did not change and which passes. The column
loop is the worst class of the design and keeps its one-cycle structure, with
0.39 ns against its 6.44 ns logic budget.
