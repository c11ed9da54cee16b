// Register bank load counts beside the locked bench

`timescale 1ns / 1ps

`define BL_DUT bank_loads_top.u_tb.dut

// One counter. Its name is PRE, A, MID, B, POST, with A and B left out where
// they are negative; a lane's gated clock is named by A, the lane. The reset
// input is the bank's own reset, used only for the after-reset count. A bank
// behind its own clock gate (KIND "gated") takes the gate's input clock and
// enable, so it counts the cycles in which the gate opens.
module bank_count #(
    parameter string PRE = "",
    parameter int A = -1,
    parameter string MID = "",
    parameter int B = -1,
    parameter string POST = "",
    parameter int FLOPS = 0,
    parameter string CLOCK = "clk",
    parameter string KIND = "shared"
) (
    input logic clk,
    input logic rst_n,
    input logic en
);
  longint unsigned loads = 0;
  longint unsigned loads_run = 0;
  string name;
  string clock;

  always @(posedge clk) begin
    if (en === 1'b1) begin
      loads++;
      if (rst_n === 1'b1)
        loads_run++;
    end
  end

  final begin
    name = PRE;
    if (A >= 0) name = {name, $sformatf("%0d", A)};
    name = {name, MID};
    if (B >= 0) name = {name, $sformatf("%0d", B)};
    name = {name, POST};
    clock = CLOCK == "gated" ? $sformatf("g_lane[%0d].gated_clk", A) : CLOCK;
    $display("BANK %s %0d %s %0d %0d %s", name, FLOPS, clock, loads, loads_run, KIND);
  end
endmodule

// Edges of one clock.
module edge_count #(
    parameter string CLOCK = "clk",
    parameter int LANE = -1
) (
    input logic clk,
    input logic rst_n
);
  longint unsigned edges = 0;
  longint unsigned edges_run = 0;

  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b1)
      edges_run++;
  end

  final begin
    if (CLOCK == "gated")
      $display("CYCLES g_lane[%0d].gated_clk %0d %0d", LANE, edges, edges_run);
    else
      $display("CYCLES %s %0d %0d", CLOCK, edges, edges_run);
  end
endmodule

module bank_loads #(
    parameter int LANES = 5
);

  // Clocks
  edge_count #(.CLOCK("clk")) u_clk (.clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n));
  edge_count #(.CLOCK("pclk")) u_pclk (.clk(`BL_DUT.apb_clk), .rst_n(`BL_DUT.apb_rst_n));

  // Input interface (clk)
  bank_count #(.PRE("u_input.port"), .FLOPS(150), .CLOCK("clk"), .KIND("always")) u_input_port (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(1'b1));
  bank_count #(.PRE("u_input.head"), .FLOPS(150)) u_input_head (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(`BL_DUT.u_input.head_load));
  bank_count #(.PRE("u_input.skid"), .FLOPS(150)) u_input_skid (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(`BL_DUT.u_input.skid_load));
  bank_count #(.PRE("u_input.reserve"), .FLOPS(150)) u_input_reserve (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(`BL_DUT.u_input.reserve_load));

  for (genvar k = 0; k < LANES; k++) begin : g_stage
    bank_count #(.PRE("u_input.g_stage["), .A(k), .MID("].stage"), .FLOPS(138)) u_stage (
        .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(`BL_DUT.u_input.g_stage[k].load));
    bank_count #(.PRE("u_input.g_stage["), .A(k), .MID("].spare"), .FLOPS(138), .KIND("gated")) u_spare (
        .clk(`BL_DUT.u_input.g_stage[k].u_spare_gate.clk), .rst_n(`BL_DUT.clk_rst_n),
        .en(`BL_DUT.u_input.g_stage[k].u_spare_gate.enable));
  end

  // Descriptor queue and dispatch (clk)
  bank_count #(.PRE("u_queue.write_port"), .FLOPS(38), .CLOCK("clk"), .KIND("always")) u_queue_write (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(1'b1));
  bank_count #(.PRE("u_queue.head_word"), .FLOPS(32), .KIND("gated")) u_queue_head (
      .clk(`BL_DUT.u_queue.u_head_word_gate.clk), .rst_n(`BL_DUT.clk_rst_n),
      .en(`BL_DUT.u_queue.u_head_word_gate.enable));
  bank_count #(.PRE("u_queue.u_ram.read_data"), .FLOPS(32), .CLOCK("clk"), .KIND("always")) u_queue_read (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(1'b1));
  bank_count #(.PRE("u_dispatch.start"), .FLOPS(29), .KIND("gated")) u_dispatch_start (
      .clk(`BL_DUT.u_dispatch.u_start_gate.clk), .rst_n(`BL_DUT.clk_rst_n),
      .en(`BL_DUT.u_dispatch.u_start_gate.enable));

  // Lanes: the plane and segment FIFO entries and the block capture gate from
  // clk, the rest from the lane's gated clock
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    edge_count #(.CLOCK("gated"), .LANE(k)) u_gated (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n));

    for (genvar i = 0; i < 8; i++) begin : g_entry
      bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_plane_fifo.g_entry["), .B(i), .POST("]"), .FLOPS(129), .KIND("gated")) u_plane (
          .clk(`BL_DUT.g_lane[k].u_lane.u_plane_fifo.g_entry[i].u_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
          .en(`BL_DUT.g_lane[k].u_lane.u_plane_fifo.g_entry[i].u_gate.enable));
      bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_segment_fifo.g_entry["), .B(i), .POST("]"), .FLOPS(134), .KIND("gated")) u_segment (
          .clk(`BL_DUT.g_lane[k].u_lane.u_segment_fifo.g_entry[i].u_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
          .en(`BL_DUT.g_lane[k].u_lane.u_segment_fifo.g_entry[i].u_gate.enable));
    end

    for (genvar i = 0; i < 4; i++) begin : g_word
      bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_word_queue.g_entry["), .B(i), .POST("]"), .FLOPS(34), .CLOCK("gated"), .KIND("gated")) u_word (
          .clk(`BL_DUT.g_lane[k].u_lane.u_word_queue.g_entry[i].u_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
          .en(`BL_DUT.g_lane[k].u_lane.u_word_queue.g_entry[i].u_gate.enable));
    end

    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.block"), .FLOPS(29), .KIND("gated")) u_block (
        .clk(`BL_DUT.g_lane[k].u_lane.u_block_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_block_gate.enable));

    for (genvar s = 0; s < 2; s++) begin : g_slot
      bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.g_segment_record["), .B(s), .POST("]"), .FLOPS(31), .CLOCK("gated"), .KIND("gated")) u_record (
          .clk(`BL_DUT.g_lane[k].u_lane.g_segment_record[s].u_segment_record_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
          .en(`BL_DUT.g_lane[k].u_lane.g_segment_record[s].u_segment_record_gate.enable));
    end

    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_plane_loader.upper_rows"), .FLOPS(128), .CLOCK("gated")) u_upper (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_plane_loader.take_upper || `BL_DUT.g_lane[k].u_lane.u_plane_loader.writing));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_plane_loader.lower_rows"), .FLOPS(128), .CLOCK("gated")) u_lower (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_plane_loader.start_lower || `BL_DUT.g_lane[k].u_lane.u_plane_loader.take_upper
            || `BL_DUT.g_lane[k].u_lane.u_plane_loader.writing));

    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_segment_loader.write_port"), .FLOPS(41), .CLOCK("gated"), .KIND("always")) u_ring_write (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n), .en(1'b1));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_ring_memory.read_data"), .FLOPS(32), .CLOCK("gated"), .KIND("always")) u_ring_read (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n), .en(1'b1));

    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_forward_reader.head_word"), .FLOPS(32), .CLOCK("gated"), .KIND("gated")) u_forward_head (
        .clk(`BL_DUT.g_lane[k].u_lane.u_forward_reader.u_head_word_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_forward_reader.u_head_word_gate.enable));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_forward_reader.next_word"), .FLOPS(32), .CLOCK("gated"), .KIND("gated")) u_forward_next (
        .clk(`BL_DUT.g_lane[k].u_lane.u_forward_reader.u_next_word_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_forward_reader.u_next_word_gate.enable));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_backward_reader.head_word"), .FLOPS(32), .CLOCK("gated"), .KIND("gated")) u_backward_head (
        .clk(`BL_DUT.g_lane[k].u_lane.u_backward_reader.u_head_word_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_backward_reader.u_head_word_gate.enable));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_backward_reader.next_word"), .FLOPS(32), .CLOCK("gated"), .KIND("gated")) u_backward_next (
        .clk(`BL_DUT.g_lane[k].u_lane.u_backward_reader.u_next_word_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_backward_reader.u_next_word_gate.enable));

    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_column_decoder.window"), .FLOPS(40), .CLOCK("gated"), .KIND("always")) u_window (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n), .en(1'b1));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_column_decoder.mag_window"), .FLOPS(16), .CLOCK("gated"), .KIND("always")) u_mag_window (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n), .en(1'b1));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_column_decoder.group"), .FLOPS(36), .CLOCK("gated")) u_group (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_column_decoder.start || `BL_DUT.g_lane[k].u_lane.u_column_decoder.d_fire));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_column_decoder.s_stage"), .FLOPS(73), .CLOCK("gated"), .KIND("gated")) u_s_stage (
        .clk(`BL_DUT.g_lane[k].u_lane.u_column_decoder.u_s_stage_gate.clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_column_decoder.u_s_stage_gate.enable));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_column_decoder.d_stage"), .FLOPS(24), .CLOCK("gated")) u_d_stage (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_column_decoder.p_fire));
    bank_count #(.PRE("g_lane["), .A(k), .MID("].u_lane.u_column_decoder.line"), .FLOPS(64), .CLOCK("gated"), .KIND("per_bit")) u_line (
        .clk(`BL_DUT.g_lane[k].u_lane.gated_clk), .rst_n(`BL_DUT.g_lane[k].u_lane.rst_n),
        .en(`BL_DUT.g_lane[k].u_lane.u_column_decoder.line_pending));
  end

  // Completion buffer and output (clk)
  for (genvar k = 0; k < LANES; k++) begin : g_hold
    bank_count #(.PRE("u_completion.g_hold["), .A(k), .MID("]"), .FLOPS(33), .KIND("gated")) u_hold (
        .clk(`BL_DUT.u_completion.g_hold[k].u_hold_gate.clk), .rst_n(`BL_DUT.clk_rst_n),
        .en(`BL_DUT.u_completion.g_hold[k].u_hold_gate.enable));
  end
  bank_count #(.PRE("u_completion.write_ports"), .FLOPS(82), .CLOCK("clk"), .KIND("always")) u_completion_write (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(1'b1));
  bank_count #(.PRE("u_completion.u_even_bank.read_data"), .FLOPS(32), .CLOCK("clk"), .KIND("always")) u_even_read (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(1'b1));
  bank_count #(.PRE("u_completion.u_odd_bank.read_data"), .FLOPS(32), .CLOCK("clk"), .KIND("always")) u_odd_read (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(1'b1));
  bank_count #(.PRE("u_completion.page_closed"), .FLOPS(32), .CLOCK("clk"), .KIND("per_bit")) u_page_closed (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n),
      .en(`BL_DUT.u_completion.close_valid || `BL_DUT.u_completion.page_done));

  for (genvar i = 0; i < 4; i++) begin : g_queue
    bank_count #(.PRE("u_output.g_queue["), .A(i), .MID("]"), .FLOPS(65), .KIND("gated")) u_queue (
        .clk(`BL_DUT.u_output.g_queue[i].u_queue_gate.clk), .rst_n(`BL_DUT.clk_rst_n),
        .en(`BL_DUT.u_output.g_queue[i].u_queue_gate.enable));
  end
  bank_count #(.PRE("u_output.m_axis_tdata"), .FLOPS(64)) u_output_data (
      .clk(`BL_DUT.clk), .rst_n(`BL_DUT.clk_rst_n), .en(`BL_DUT.u_output.queue_pop));

  // Registers and crossings
  // The counter gates also open while reset is asserted, which the after-reset
  // count leaves out.
  bank_count #(.PRE("u_clk_registers.blocks_low"), .FLOPS(17), .KIND("gated")) u_blocks_low (
      .clk(`BL_DUT.u_clk_registers.u_blocks_low_gate.clk), .rst_n(`BL_DUT.clk_rst_n),
      .en(`BL_DUT.u_clk_registers.u_blocks_low_gate.enable));
  bank_count #(.PRE("u_clk_registers.blocks_high"), .FLOPS(16), .KIND("gated")) u_blocks_high (
      .clk(`BL_DUT.u_clk_registers.u_blocks_high_gate.clk), .rst_n(`BL_DUT.clk_rst_n),
      .en(`BL_DUT.u_clk_registers.u_blocks_high_gate.enable));
  bank_count #(.PRE("u_status_crossing.held_data"), .FLOPS(39), .KIND("gated")) u_status_held (
      .clk(`BL_DUT.u_status_crossing.g_gated_source.u_held_data_gate.clk), .rst_n(`BL_DUT.clk_rst_n),
      .en(`BL_DUT.u_status_crossing.g_gated_source.u_held_data_gate.enable));
  bank_count #(.PRE("u_status_crossing.destination_data"), .FLOPS(39), .CLOCK("pclk")) u_status_destination (
      .clk(`BL_DUT.apb_clk), .rst_n(`BL_DUT.apb_rst_n),
      .en(`BL_DUT.u_status_crossing.request_synced && !`BL_DUT.u_status_crossing.acknowledge
          && `BL_DUT.u_status_crossing.armed));
  bank_count #(.PRE("u_apb.prdata"), .FLOPS(32), .CLOCK("pclk")) u_apb_prdata (
      .clk(`BL_DUT.apb_clk), .rst_n(`BL_DUT.apb_rst_n), .en(`BL_DUT.u_apb.respond));

endmodule

module bank_loads_top;
  bullhead_rpd_tb u_tb ();
  bank_loads u_loads ();
endmodule
