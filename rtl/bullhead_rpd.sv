// Bullhead-RPD refinement-pass decoder array

// lane count of the level
`ifndef RPD_LANES
`define RPD_LANES 5
`endif

module bullhead_rpd #(
    parameter int LANES = `RPD_LANES
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             pclk,
    input  logic             presetn,
    input  logic [127:0]     s_axis_tdata,
    input  logic [15:0]      s_axis_tkeep,
    input  logic [1:0]       s_axis_tuser,
    input  logic [2:0]       s_axis_tdest,
    input  logic             s_axis_tlast,
    input  logic             s_axis_tvalid,
    output logic             s_axis_tready,
    output logic [LANES-1:0] s_axis_lane_ready,
    output logic [63:0]      m_axis_tdata,
    output logic             m_axis_tlast,
    output logic             m_axis_tvalid,
    input  logic             m_axis_tready,
    input  logic [11:0]      paddr,
    input  logic [31:0]      pwdata,
    output logic [31:0]      prdata,
    input  logic             psel,
    input  logic             penable,
    input  logic             pwrite,
    output logic             pready,
    output logic             pslverr,
    input  logic             test_mode,
    input  logic             scan_en,
    input  logic [7:0]       scan_in,
    output logic [7:0]       scan_out
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // clocks and resets
  logic apb_clk;
  logic clk_rst_n;
  logic apb_rst_n;
  logic apb_clk_side_up;

  clock_mux u_apb_clock (
      .functional_clk(pclk),
      .test_clk      (clk),
      .test_mode     (test_mode),
      .clk_out       (apb_clk)
  );

  reset_sync u_clk_reset (
      .clk       (clk),
      .arst_n    (rst_n),
      .test_mode (test_mode),
      .test_rst_n(rst_n),
      .rst_n     (clk_rst_n)
  );

  reset_sync u_apb_reset (
      .clk       (apb_clk),
      .arst_n    (presetn),
      .test_mode (test_mode),
      .test_rst_n(rst_n),
      .rst_n     (apb_rst_n)
  );

  // clk domain reset as a level in the APB reset domain
  sync_bit u_apb_clk_side_sync (
      .clk  (apb_clk),
      .rst_n(apb_rst_n),
      .d    (rst_n),
      .q    (apb_clk_side_up)
  );

  // input stream
  logic                    descriptor_valid;
  logic [31:0]             descriptor_word;
  logic                    descriptor_ready;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        beat_valid;
  logic [LANES-1:0]        beat_kind;
  logic [LANES-1:0][127:0] beat_data;
  logic [LANES-1:0][4:0]   beat_bytes;
  logic [LANES-1:0]        beat_last;
  logic [LANES-1:0]        beat_room;
  logic                    error_desc_range;
  logic                    error_bad_dest;
  logic                    error_rotation;
  logic                    error_bad_kind;
  logic                    head_holding;
  logic [LANES-1:0]        stage_holding;

  input_interface #(
      .LANES(LANES)
  ) u_input (
      .clk              (clk),
      .rst_n            (clk_rst_n),
      .test_enable      (scan_en),
      .s_axis_tdata     (s_axis_tdata),
      .s_axis_tkeep     (s_axis_tkeep),
      .s_axis_tuser     (s_axis_tuser),
      .s_axis_tdest     (s_axis_tdest),
      .s_axis_tlast     (s_axis_tlast),
      .s_axis_tvalid    (s_axis_tvalid),
      .s_axis_tready    (s_axis_tready),
      .s_axis_lane_ready(s_axis_lane_ready),
      .lane_ready       (lane_ready),
      .descriptor_valid (descriptor_valid),
      .descriptor_word  (descriptor_word),
      .descriptor_ready (descriptor_ready),
      .beat_valid       (beat_valid),
      .beat_kind        (beat_kind),
      .beat_data        (beat_data),
      .beat_bytes       (beat_bytes),
      .beat_last        (beat_last),
      .beat_room        (beat_room),
      .error_desc_range (error_desc_range),
      .error_bad_dest   (error_bad_dest),
      .error_rotation   (error_rotation),
      .error_bad_kind   (error_bad_kind),
      .head_holding     (head_holding),
      .stage_holding    (stage_holding)
  );

  // descriptors and dispatch
  logic             head_valid;
  logic [31:0]      head_word;
  logic             head_pop;
  logic             block_started;
  logic             enable;
  logic [LANES-1:0] block_loaded;
  logic [LANES-1:0] start_ready;
  logic [LANES-1:0] start_valid;
  logic [6:0]       start_width;
  logic [6:0]       start_height;
  logic             start_magref;
  logic             start_causal;
  logic             start_faulty;
  logic [11:0]      start_length;
  logic             queue_holding;
  logic             dispatch_holding;

  descriptor_queue u_queue (
      .clk          (clk),
      .rst_n        (clk_rst_n),
      .test_enable  (scan_en),
      .write_valid  (descriptor_valid),
      .write_word   (descriptor_word),
      .write_ready  (descriptor_ready),
      .head_valid   (head_valid),
      .head_word    (head_word),
      .head_pop     (head_pop),
      .entry_release(block_started),
      .holding      (queue_holding)
  );

  dispatch #(
      .LANES(LANES)
  ) u_dispatch (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .test_enable (scan_en),
      .enable      (enable),
      .head_valid  (head_valid),
      .head_word   (head_word),
      .head_pop    (head_pop),
      .block_loaded(block_loaded),
      .start_ready (start_ready),
      .start_valid (start_valid),
      .start_width (start_width),
      .start_height(start_height),
      .start_magref(start_magref),
      .start_causal(start_causal),
      .start_faulty(start_faulty),
      .start_length(start_length),
      .started     (block_started),
      .holding     (dispatch_holding)
  );

  // lanes
  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][31:0] word_data;
  logic [LANES-1:0]       word_last;
  logic [LANES-1:0]       word_ready;
  logic [LANES-1:0]       error_plane_length;
  logic [LANES-1:0]       error_segment_length;
  logic [LANES-1:0]       lane_holding;

  // Each lane counts its ready bit over the k + 4 cycles that a beat takes from
  // lane_ready to its input: the ready register, the port register, the head
  // register and k + 1 bus stages.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane #(
        .INPUT_STAGES(k + 4)
    ) u_lane (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .scan_en             (scan_en),
        .beat_valid          (beat_valid[k]),
        .beat_kind           (beat_kind[k]),
        .beat_data           (beat_data[k]),
        .beat_bytes          (beat_bytes[k]),
        .beat_last           (beat_last[k]),
        .start_valid         (start_valid[k]),
        .start_width         (start_width),
        .start_height        (start_height),
        .start_magref        (start_magref),
        .start_causal        (start_causal),
        .start_faulty        (start_faulty),
        .start_length        (start_length),
        .word_ready          (word_ready[k]),
        .beat_room           (beat_room[k]),
        .lane_ready          (lane_ready[k]),
        .block_loaded        (block_loaded[k]),
        .start_ready         (start_ready[k]),
        .word_valid          (word_valid[k]),
        .word_data           (word_data[k]),
        .word_last           (word_last[k]),
        .error_plane_length  (error_plane_length[k]),
        .error_segment_length(error_segment_length[k]),
        .holding             (lane_holding[k])
    );
  end

  // completion and output
  logic        read_room;
  logic        read_launch;
  logic        read_beat_valid;
  logic [63:0] read_beat_data;
  logic        read_beat_last;
  logic        block_sent;
  logic        completion_empty;
  logic        output_empty;

  completion_buffer #(
      .LANES(LANES)
  ) u_completion (
      .clk        (clk),
      .rst_n      (clk_rst_n),
      .test_enable(scan_en),
      .word_valid (word_valid),
      .word_data  (word_data),
      .word_last  (word_last),
      .word_ready (word_ready),
      .read_room  (read_room),
      .read_launch(read_launch),
      .beat_valid (read_beat_valid),
      .beat_data  (read_beat_data),
      .beat_last  (read_beat_last),
      .empty      (completion_empty)
  );

  output_interface u_output (
      .clk          (clk),
      .rst_n        (clk_rst_n),
      .test_enable  (scan_en),
      .read_launch  (read_launch),
      .read_room    (read_room),
      .beat_valid   (read_beat_valid),
      .beat_data    (read_beat_data),
      .beat_last    (read_beat_last),
      .m_axis_tdata (m_axis_tdata),
      .m_axis_tlast (m_axis_tlast),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tready(m_axis_tready),
      .block_sent   (block_sent),
      .empty        (output_empty)
  );

  // registers and crossings
  logic        control_valid;
  logic [6:0]  control_data;
  logic        control_ready;
  logic        control_done;
  logic        clk_control_valid;
  logic [6:0]  clk_control_data;
  logic        idle;
  logic [38:0] snapshot;
  logic        snapshot_ready;
  logic        snapshot_done;
  logic        apb_snapshot_valid;
  logic [38:0] apb_snapshot;

  logic             input_queue_idle;
  logic             input_queue_steady;
  logic [LANES-1:0] lane_idle;
  logic             completion_idle;
  logic             east_idle;
  logic             west_idle;

  // No work held anywhere from the input pins to m_axis. Each part of the die is
  // registered where it lies, then the east lanes and the rest are registered once
  // more on the way to the status crossing. Every part passes exactly two registers,
  // so the moves of work between parts leave no gap. The queue's part counts as idle
  // only after two idle cycles in a row, which covers the one cycle after a fill that
  // its holding term leaves open.
  always_ff @(posedge clk) begin
    input_queue_idle <= !head_holding && !queue_holding && !dispatch_holding;
    input_queue_steady <= input_queue_idle;
    lane_idle <= ~(lane_holding | stage_holding);
    completion_idle <= completion_empty && output_empty;
    east_idle <= &lane_idle[LANES-1:2];
    west_idle <= &lane_idle[1:0] && input_queue_idle && input_queue_steady && completion_idle;
  end

  assign idle = east_idle && west_idle;

  clk_registers #(
      .LANES(LANES)
  ) u_clk_registers (
      .clk                 (clk),
      .rst_n               (clk_rst_n),
      .test_enable         (scan_en),
      .control_valid       (clk_control_valid),
      .control_data        (clk_control_data),
      .error_desc_range    (error_desc_range),
      .error_bad_dest      (error_bad_dest),
      .error_rotation      (error_rotation),
      .error_plane_length  (error_plane_length),
      .error_segment_length(error_segment_length),
      .error_bad_kind      (error_bad_kind),
      .block_sent          (block_sent),
      .idle                (idle),
      .enable              (enable),
      .snapshot            (snapshot)
  );

  handshake_crossing #(
      .WIDTH(7)
  ) u_control_crossing (
      .source_clk       (apb_clk),
      .source_rst_n     (apb_rst_n),
      .test_enable      (scan_en),
      .source_valid     (control_valid),
      .source_data      (control_data),
      .source_ready     (control_ready),
      .source_done      (control_done),
      .destination_clk  (clk),
      .destination_rst_n(clk_rst_n),
      .destination_valid(clk_control_valid),
      .destination_data (clk_control_data)
  );

  // refresh the snapshot continuously
  handshake_crossing #(
      .WIDTH(39),
      .GATED_SOURCE(1'b1)
  ) u_status_crossing (
      .source_clk       (clk),
      .source_rst_n     (clk_rst_n),
      .test_enable      (scan_en),
      .source_valid     (1'b1),
      .source_data      (snapshot),
      .source_ready     (snapshot_ready),
      .source_done      (snapshot_done),
      .destination_clk  (apb_clk),
      .destination_rst_n(apb_rst_n),
      .destination_valid(apb_snapshot_valid),
      .destination_data (apb_snapshot)
  );

  apb_registers #(
      .LANES(LANES)
  ) u_apb (
      .pclk          (apb_clk),
      .rst_n         (apb_rst_n),
      .clk_side_up   (apb_clk_side_up),
      .paddr         (paddr),
      .pwdata        (pwdata),
      .prdata        (prdata),
      .psel          (psel),
      .penable       (penable),
      .pwrite        (pwrite),
      .pready        (pready),
      .pslverr       (pslverr),
      .control_valid (control_valid),
      .control_data  (control_data),
      .control_ready (control_ready),
      .control_done  (control_done),
      .snapshot_valid(apb_snapshot_valid),
      .snapshot      (apb_snapshot)
  );

endmodule
