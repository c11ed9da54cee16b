// Segment ring order check around the locked bench
`timescale 1ns / 1ps

module ring_order_tb #(
    parameter int LANES = 5
);

  bullhead_rpd_tb #(.LANES(LANES)) bench ();

  int     lane_fails [LANES];
  longint lane_reads [LANES];
  longint lane_writes [LANES];
  int     lane_segments [LANES];
  int     lane_blocks_read [LANES];
  longint lane_fetch_min [LANES];
  longint lane_margin_min [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_check
    ring_order_check #(
        .LANE(k)
    ) u_check (
        .clk                (bench.dut.g_lane[k].u_lane.clk),
        .rst_n              (bench.dut.g_lane[k].u_lane.rst_n),
        .ring_clk           (bench.dut.g_lane[k].u_lane.u_ring_memory.clk),
        .write_enable       (bench.dut.g_lane[k].u_lane.u_ring_memory.write_enable),
        .write_address      (bench.dut.g_lane[k].u_lane.u_ring_memory.write_address),
        .read_enable        (bench.dut.g_lane[k].u_lane.u_ring_memory.read_enable),
        .read_address       (bench.dut.g_lane[k].u_lane.u_ring_memory.read_address),
        .write_now          (bench.dut.g_lane[k].u_lane.u_segment_loader.write_now),
        .write_pointer      (bench.dut.g_lane[k].u_lane.u_segment_loader.write_pointer),
        .segment_done       (bench.dut.g_lane[k].u_lane.u_segment_loader.segment_done),
        .segment_start      (bench.dut.g_lane[k].u_lane.u_segment_loader.segment_start),
        .block_start        (bench.dut.g_lane[k].u_lane.u_forward_reader.start),
        .block_segment_start(bench.dut.g_lane[k].u_lane.u_forward_reader.segment_start)
    );

    // Results of the lane, for the summary
    assign lane_fails[k] = u_check.held_fails + u_check.order_fails + u_check.fetch_fails
                         + u_check.land_fails + u_check.model_fails;
    assign lane_reads[k] = u_check.reads;
    assign lane_writes[k] = u_check.writes;
    assign lane_segments[k] = u_check.segments;
    assign lane_blocks_read[k] = u_check.blocks_read;
    assign lane_fetch_min[k] = u_check.fetch_min;
    assign lane_margin_min[k] = u_check.margin_min;
  end

  final begin
    int     failed;
    longint reads;
    longint writes;
    int     segments;
    int     blocks_read;
    longint fetch_min;
    longint margin_min;
    failed = 0;
    reads = 0;
    writes = 0;
    segments = 0;
    blocks_read = 0;
    fetch_min = -1;
    margin_min = -1;
    for (int k = 0; k < LANES; k++) begin
      failed += lane_fails[k];
      reads += lane_reads[k];
      writes += lane_writes[k];
      segments += lane_segments[k];
      blocks_read += lane_blocks_read[k];
      if (lane_fetch_min[k] >= 0 && (fetch_min < 0 || lane_fetch_min[k] < fetch_min))
        fetch_min = lane_fetch_min[k];
      if (lane_margin_min[k] >= 0 && (margin_min < 0 || lane_margin_min[k] < margin_min))
        margin_min = lane_margin_min[k];
    end
    if (failed == 0 && reads > 0)
      $display("RING ORDER PASS: %0d lanes, %0d segments, %0d blocks with ring reads, %0d ring writes, %0d ring reads; earliest first read %0d clk cycles after segment_done (claim: 4 or more), least margin %0d clk cycles from a word's landing to a read of it",
               LANES, segments, blocks_read, writes, reads, fetch_min, margin_min);
    else if (failed == 0)
      $display("RING ORDER FAIL: no ring reads seen, nothing checked");
    else
      $display("RING ORDER FAIL: %0d failures over %0d ring reads", failed, reads);
  end

endmodule
