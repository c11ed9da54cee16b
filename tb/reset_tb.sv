// Reset and crossing testbench
`timescale 1ns / 1ps

// lane count of the level, the same define that the design reads
`ifndef RPD_LANES
`define RPD_LANES 5
`endif

module reset_tb;

  localparam int LANES = `RPD_LANES;
  localparam realtime CLK_PERIOD_NS = 8.333;
  localparam realtime CLK_HIGH_NS = $floor(CLK_PERIOD_NS * 500.0) / 1000.0;
  localparam realtime PCLK_PERIOD_NS = 20.0;
  localparam realtime PCLK_OFFSET_NS = 3.3;
  localparam realtime APB_DRIVE_NS = 1.0;
  // Hold each reset for the 320 ns minimum in whole clk cycles (39 at 8.333 ns),
  // the longer of the two figures given for it.
  localparam int RESET_CYCLES = int'($ceil(320.0 / CLK_PERIOD_NS));
  localparam realtime RESET_NS = RESET_CYCLES * CLK_PERIOD_NS;

  // Crossing times from the handshake RTL. A register edge on one side is acted
  // on within four cycles of the other clock: up to one to the first sampling
  // edge, one more if that flop resolves late, the second flop and the edge
  // that acts.
  localparam realtime INTO_CLK_NS = 4 * CLK_PERIOD_NS;
  localparam realtime INTO_PCLK_NS = 4 * PCLK_PERIOD_NS;
  // Each leg of a handshake starts at the edge that ended the one before, so a
  // handshake runs from one load to the next in four legs (226.7 ns).
  localparam realtime HANDSHAKE_LOOP_NS = 2 * (INTO_PCLK_NS + INTO_CLK_NS);
  // A read shows a snapshot loaded at most one loop and one crossing into pclk
  // before its response edge (306.7 ns). Four clk cycles more cover the port,
  // head, error and STATUS registers from an accepted beat to the load, and the
  // two from an output handshake to the count.
  localparam realtime SNAPSHOT_AGE_NS = HANDSHAKE_LOOP_NS + INTO_PCLK_NS + 4 * CLK_PERIOD_NS;
  // A clear can wait one loop behind a CTRL transfer sent at its own completion
  // edge. It then crosses, lands in STATUS one clk edge later and is loaded at
  // the next, and every read one snapshot loop and crossing after that shows it
  // (583.3 ns in all).
  localparam realtime CLEAR_FLIGHT_NS = HANDSHAKE_LOOP_NS + INTO_CLK_NS + 2 * CLK_PERIOD_NS + HANDSHAKE_LOOP_NS +
                                        INTO_PCLK_NS;
  // The interface document adds a launch cycle of the sending clock to each
  // crossing (53.3 ns into clk, 88.3 ns into pclk) for its reset figures.
  localparam realtime CROSSING_TO_CLK_NS = PCLK_PERIOD_NS + INTO_CLK_NS;
  localparam realtime CROSSING_TO_PCLK_NS = CLK_PERIOD_NS + INTO_PCLK_NS;
  // CTRL, STATUS and BLOCKS may refuse for this many pclk cycles after a
  // release. The longest case, presetn released with a snapshot request up,
  // takes seven pclk cycles and three crossings each way (565.0 ns). It is
  // rounded up to whole cycles, and two more cover the assertion spread (31).
  localparam realtime FIRST_ACCESS_NS = 7 * PCLK_PERIOD_NS + 3 * CROSSING_TO_CLK_NS + 3 * CROSSING_TO_PCLK_NS;
  localparam int SETTLE_PCLK = int'($ceil(FIRST_ACCESS_NS / PCLK_PERIOD_NS)) + 2;
  // The APB side takes rst_n through a 2-flop synchronizer, so refusal starts
  // with the access answered at this pclk edge after the assertion.
  localparam int REFUSAL_EDGE = 4;
  localparam realtime SAME_TIME_NS = 0.001;
  localparam int APB_HANG_CYCLES = 20;
  localparam int BLOCK_GAP = 8;
  localparam int HISTORY = 256;
  localparam int FAIL_LINES_PER_CASE = 4;
  localparam logic [31:0] ID_VALUE = 32'h5250_0200 + LANES;
  localparam logic [31:0] IDLE_BIT = 32'h40;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h00C;
  localparam logic [31:0] BAD_KIND_BIT = 32'h20;

  // reset kinds
  localparam int RESET_CLK = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  // transfers between the clocks
  localparam int TRANSFER_CTRL = 0;
  localparam int TRANSFER_CLEAR = 1;
  localparam int TRANSFER_BLOCKS = 2;
  localparam int TRANSFER_STATUS = 3;

  // APB accesses of the clk_side_alive test
  localparam int ACCESS_KINDS = 5;

  // IDLE must show a change on a read set up this long after it: its own two
  // registers and one cycle in the port register, a round trip and a crossing
  // into pclk as the interface document counts them, and the read's setup cycle
  // (416.7 ns), rounded up to whole pclk cycles (21). It may not exceed the 22
  // cycles of release 1.2.
  localparam realtime IDLE_LAG_NS = $ceil((3 * CLK_PERIOD_NS + 2 * (CROSSING_TO_CLK_NS + CROSSING_TO_PCLK_NS) +
                                           CROSSING_TO_PCLK_NS + PCLK_PERIOD_NS) / PCLK_PERIOD_NS) * PCLK_PERIOD_NS;
  localparam int RELEASE_IDLE_LAG_PCLK = 22;
  // The clk domain leaves rst_n at the third clk edge after release, and the
  // lanes close their clock gates at the next. The model takes the array as
  // empty from the sixth edge.
  localparam realtime RELEASE_IDLE_NS = 6 * CLK_PERIOD_NS;
  localparam realtime NEVER_NS = 1.0e18;
  localparam int DESCRIPTORS = 256;
  // more than the clk edges of one loop of the status crossing
  localparam int LAG_TRIALS = int'($ceil(HANDSHAKE_LOOP_NS / CLK_PERIOD_NS)) + 1;

  // what a STATUS read must show in IDLE
  localparam int IDLE_EITHER = 0;
  localparam int IDLE_ZERO = 1;
  localparam int IDLE_ONE = 2;

  // The snapshot check lets IDLE pass up to four clk registers before the
  // status crossing loads it, so it judges a load by the five states before it.
  localparam int SNAPSHOT_IDLE_BIT = 38;
  localparam int IDLE_STATES = 5;
  localparam int STATE_UNKNOWN = 0;
  localparam int STATE_HELD = 1;
  localparam int STATE_EMPTY = 2;

  // A beat of the reserved kind (TUSER = 3) is held in the input port register
  // after the edge that takes it and in the head register after the next one,
  // which takes it from the head at once and drops it. The array holds it after
  // these two edges and no other. (Behind a beat that waits at the head it waits
  // in a skid entry, but that beat's block then holds the array for longer.)
  localparam int RESERVED_HELD_EDGES = 2;
  // The input part's term is registered in input_queue_idle and again in
  // west_idle, and the status crossing loads IDLE at the next edge, so work held
  // there after edge E shows in a load at E + 3. The steady filter keeps it for
  // the load at E + 4 as well. With nothing else in the array, a load holds
  // IDLE 0 exactly when the input part held work 3 or 4 edges before it.
  localparam int INPUT_LOAD_FIRST = 3;
  localparam int INPUT_LOAD_LAST = 4;
  // A load that has the beat in its five states is 1 to 6 edges after the edge
  // that took it. The trials go on until a load has been judged at each of these
  // distances, for at most this many trials.
  localparam int RESERVED_DISTANCES = IDLE_STATES + RESERVED_HELD_EDGES - 1;
  localparam int RESERVED_TRIALS = 4 * LAG_TRIALS;
  // A lone block's descriptor passes the input registers, the queue's write,
  // fill and fetch steps, its head register and dispatch in its first nine
  // cycles, which show in the loads up to 12 edges after it is taken; the first
  // load that the snapshot check judges is the fifth. Its data leaves the lane
  // for the completion buffer and the output queue in the last cycles before
  // its beat shows at m_axis. The lag trials go on until loads have been judged
  // at each of these distances, for at most this many trials.
  localparam int DESCRIPTOR_FIRST = IDLE_STATES;
  localparam int DESCRIPTOR_LAST = 12;
  localparam int OUTPUT_DISTANCES = 8;
  localparam int LAG_TRIALS_MAX = 4 * LAG_TRIALS;

  // design ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic [1:0] s_axis_tuser;
  logic [2:0] s_axis_tdest;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [LANES-1:0] s_axis_lane_ready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic psel;
  logic penable;
  logic pwrite;
  logic pready;
  logic pslverr;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  bullhead_rpd dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tdest      (s_axis_tdest),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_lane_ready (s_axis_lane_ready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pready            (pready),
    .pslverr           (pslverr),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Crossing requests, watched only to place the reset times
  wire control_request = dut.u_control_crossing.request;
  wire snapshot_request = dut.u_status_crossing.request;
  wire control_idle = !dut.u_control_crossing.request && !dut.u_control_crossing.acknowledge_synced;
  wire snapshot_idle = !dut.u_status_crossing.request && !dut.u_status_crossing.acknowledge_synced;

  // Crossing deliveries, watched for a transfer that lands after the reset it
  // met is released. Neither can show at the ports, because a stale clear lands
  // in the same clk cycle as the earliest error after release, and a stale
  // enable is replaced before any block can start.
  wire control_landed = dut.clk_control_valid;
  wire snapshot_landed = dut.apb_snapshot_valid;

  // run options
  int seed;
  int stride;
  int stride_offset;
  int alive_steps;
  int window_steps;
  realtime phase_ns;
  bit run_sweep;
  int only_transfer;
  bit verbose;
  bit run_alive;

  // results
  int cases_passed;
  int cases_failed;
  int group_passed;
  int group_failed;
  string case_name;
  int case_fail_lines;
  bit case_failed;
  int checks_failed_outside;

  // reset times
  bit started;
  realtime clk_assert_ns;
  realtime clk_release_ns;
  realtime apb_assert_ns;
  realtime apb_release_ns;
  realtime last_release_ns;
  realtime previous_clk_assert_ns;
  realtime control_raised_ns;
  realtime snapshot_raised_ns;

  // register model
  bit apb_enable;
  realtime raise_ns [6];
  bit raised [6];
  realtime clear_ns [6];
  bit cleared [6];
  bit raised_before [6];
  realtime raise_ns_before [6];
  bit cleared_before [6];
  realtime clear_ns_before [6];

  // stream sender
  bit traffic_on;
  bit beat_on_bus;
  bit bad_kind_pending;
  bit bus_bad_kind;
  int next_block;
  int next_part;
  int blocks_sent;
  int gap_left;
  bit segment_bit [4096];
  logic [31:0] draw_state;
  bit accept_watch;

  // output side
  int blocks_out;
  int edges_since_clk_release;
  bit no_start;
  realtime no_start_from_ns;
  realtime history_ns [HISTORY];
  int history_count [HISTORY];
  int history_pointer;
  realtime last_block_ns;
  int first_block_edge;

  // IDLE model
  bit data_held;
  realtime descriptor_ns [DESCRIPTORS];
  realtime idle_from_ns;
  realtime drop_until_ns;
  realtime busy_from_before_ns;
  realtime idle_from_before_ns;
  realtime load_ns;
  realtime previous_load_ns;
  bit load_pending;
  bit bus_stray;
  bit stray_data;
  longint clk_edges;
  int held_history [8];
  int other_history [8];
  bit reserved_history [8];
  longint reserved_edge;
  int reserved_judged [3];
  bit reserved_distance [RESERVED_DISTANCES + 1];
  bit lone_block;
  longint descriptor_edge;
  realtime judged_load_ns [4];
  int judged_load_pointer;
  bit output_was_valid;
  bit descriptor_distance [DESCRIPTOR_LAST + 1];
  bit output_distance [OUTPUT_DISTANCES + 1];
  int snapshots_judged [3];
  realtime last_setup_ns;
  int idle_reads [3];
  int refused_status_reads;
  bit run_idle;

  task automatic wait_until(realtime until_ns);
    if (until_ns > $realtime)
      #(until_ns - $realtime);
  endtask

  // Count the pclk edges after from_ns up to to_ns, on the clock's fixed grid
  // and up to 8. An edge at from_ns itself is flagged and not counted, because
  // the synchronizer may take a reset that falls at its edge either way.
  function automatic int pclk_edges_after(realtime from_ns, realtime to_ns, output bit at_edge);
    longint index;
    realtime edge_ns;
    int count;
    at_edge = 1'b0;
    if (to_ns > from_ns + 8.0 * PCLK_PERIOD_NS)
      return 8;
    count = 0;
    index = longint'($floor((from_ns - PCLK_OFFSET_NS) / PCLK_PERIOD_NS)) - 1;
    edge_ns = PCLK_OFFSET_NS + PCLK_PERIOD_NS * index;
    while (edge_ns <= to_ns + SAME_TIME_NS) begin
      if (edge_ns > from_ns + SAME_TIME_NS)
        count++;
      else if (edge_ns >= from_ns - SAME_TIME_NS)
        at_edge = 1'b1;
      index++;
      edge_ns = PCLK_OFFSET_NS + PCLK_PERIOD_NS * index;
    end
    return count;
  endfunction

  // Failure report

  function automatic void fail(string reason);
    if (case_name == "") begin
      checks_failed_outside++;
      $display("FAIL (outside a case): %s at %0.3f ns", reason, $realtime);
      return;
    end
    if (!case_failed)
      cases_failed++;
    case_failed = 1'b1;
    if (case_fail_lines < FAIL_LINES_PER_CASE)
      $display("FAIL %s: %s at %0.3f ns", case_name, reason, $realtime);
    case_fail_lines++;
  endfunction

  function automatic logic [31:0] next_draw();
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 17);
    draw_state = draw_state ^ (draw_state << 5);
    return draw_state;
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CLK: return "rst_n";
      RESET_APB: return "presetn";
      default: return "both";
    endcase
  endfunction

  function automatic string transfer_name(int transfer);
    case (transfer)
      TRANSFER_CTRL: return "CTRL write 1 then 0";
      TRANSFER_CLEAR: return "STATUS clear";
      TRANSFER_BLOCKS: return "BLOCKS snapshot";
      default: return "STATUS snapshot";
    endcase
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CTRL: return "CTRL";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_BLOCKS: return "BLOCKS";
      default: return $sformatf("offset %h", address);
    endcase
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Stream sender

  // A block is 1 x 1 with MagRef present and L = 1. The significant sample
  // outputs bit 0 of the segment byte as its refinement bit.
  function automatic logic [149:0] block_beat(int block, int part);
    logic [127:0] data;
    logic [15:0] keep;
    logic [1:0] kind;
    logic last;
    data = '0;
    keep = '0;
    last = 1'b1;
    case (part)
      0: begin
        data[47:0] = {16'd1, 14'd0, 2'b01, 8'd1, 8'd1};
        kind = 2'd0;
        last = 1'b0;
      end
      1: begin
        data[0] = 1'b1;
        kind = 2'd1;
      end
      default: begin
        data[7:0] = {7'd0, segment_bit[block % 4096]};
        keep = 16'h0001;
        kind = 2'd2;
      end
    endcase
    return {last, kind, 3'(block % LANES), keep, data};
  endfunction

  // Whether the array holds a beat of the reserved kind after this edge.
  function automatic bit reserved_now();
    return drop_until_ns > $realtime + SAME_TIME_NS;
  endfunction

  // Whether the array holds work other than a beat of the reserved kind after
  // this edge, as far as the sender knows. The clk domain leaves rst_n at the
  // third edge after release, and the lanes hold their clock gates open until
  // then.
  function automatic int other_state_now();
    if (!started || rst_n !== 1'b1 || edges_since_clk_release <= 5)
      return STATE_UNKNOWN;
    if (busy_from() != NEVER_NS || stray_data)
      return STATE_HELD;
    return STATE_EMPTY;
  endfunction

  // Whether the array holds any work after this edge.
  function automatic int state_now();
    int other;
    other = other_state_now();
    if (other == STATE_EMPTY && reserved_now())
      return STATE_HELD;
    return other;
  endfunction

  function automatic void put_beat(logic [149:0] beat);
    s_axis_tdata = beat[127:0];
    s_axis_tkeep = beat[143:128];
    s_axis_tdest = beat[146:144];
    s_axis_tuser = beat[148:147];
    s_axis_tlast = beat[149];
    s_axis_tvalid = 1'b1;
    beat_on_bus = 1'b1;
  endfunction

  // Restart the sender at block 0, as the clk domain does on rst_n.
  function automatic void restart_sender();
    beat_on_bus = 1'b0;
    bus_bad_kind = 1'b0;
    bus_stray = 1'b0;
    s_axis_tvalid = 1'b0;
    next_block = 0;
    next_part = 0;
    blocks_sent = 0;
    gap_left = 0;
  endfunction

  always @(negedge clk) begin
    if (!beat_on_bus) begin
      if (bad_kind_pending) begin
        put_beat({1'b1, 2'd3, 3'(next_draw()), 16'hFFFF, {4{next_draw()}}});
        bus_bad_kind = 1'b1;
      end else if (traffic_on && (next_part != 0 || gap_left == 0) && !(data_held && next_part != 0)) begin
        if (next_part == 0 || s_axis_lane_ready[next_block % LANES] === 1'b1) begin
          if (next_part == 0)
            segment_bit[next_block % 4096] = next_draw() & 1;
          put_beat(block_beat(next_block, next_part));
          bus_bad_kind = 1'b0;
        end
      end
    end
    if (!beat_on_bus)
      s_axis_tvalid = 1'b0;
    if (gap_left > 0)
      gap_left--;
  end

  // Sample at the rising edge of clk

  always @(posedge clk) begin
    // count edges after the clk reset ends
    if (rst_n === 1'b1)
      edges_since_clk_release++;
    else
      edges_since_clk_release = 0;

    // No transfer while the clk domain is in reset or its synchronizer holds
    // it. Skip an edge in the same time step as the assertion, where the ports
    // may not yet show the reset.
    if (started && (rst_n !== 1'b1 || edges_since_clk_release <= 2) &&
        !(rst_n !== 1'b1 && $realtime < clk_assert_ns + SAME_TIME_NS)) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready %b at clk edge %0d after rst_n release", s_axis_tready,
                       edges_since_clk_release));
      if (s_axis_lane_ready !== '0)
        fail($sformatf("s_axis_lane_ready %b at clk edge %0d after rst_n release", s_axis_lane_ready,
                       edges_since_clk_release));
      if (rst_n !== 1'b1 && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high during rst_n");
    end
    if (started && ($isunknown(s_axis_tready) || $isunknown(s_axis_lane_ready) || $isunknown(m_axis_tvalid) ||
                    $isunknown(scan_out) || (m_axis_tvalid === 1'b1 &&
                    ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast)))))
      fail($sformatf("unknown output: tready %b lane_ready %b m_axis_tvalid %b tlast %b tdata %h scan_out %b",
                     s_axis_tready, s_axis_lane_ready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, scan_out));

    // take input beats
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && rst_n === 1'b1) begin
      accept_watch = 1'b0;
      beat_on_bus = 1'b0;
      if (bus_bad_kind) begin
        bad_kind_pending = 1'b0;
        bus_bad_kind = 1'b0;
        raised[5] = 1'b1;
        raise_ns[5] = $realtime;
        // held in the port register and then in the head register, which
        // drops it at the second edge from this one
        drop_until_ns = $realtime + RESERVED_HELD_EDGES * CLK_PERIOD_NS;
        reserved_edge = clk_edges + 1;
        if (idle_from_ns < drop_until_ns)
          idle_from_ns = drop_until_ns;
      end else if (bus_stray) begin
        bus_stray = 1'b0;
        stray_data = 1'b1;
        idle_from_ns = NEVER_NS;
      end else if (next_part == 2) begin
        next_part = 0;
        next_block++;
        blocks_sent++;
        gap_left = BLOCK_GAP;
      end else begin
        if (next_part == 0) begin
          descriptor_ns[next_block % DESCRIPTORS] = $realtime;
          descriptor_edge = clk_edges + 1;
          idle_from_ns = NEVER_NS;
        end
        next_part++;
      end
    end

    // check output beats
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && rst_n === 1'b1) begin
      if (blocks_out >= blocks_sent)
        fail($sformatf("output beat for block %0d after rst_n, but only %0d blocks were sent since", blocks_out,
                       blocks_sent));
      else if (m_axis_tdata !== {63'h0, segment_bit[blocks_out % 4096]} || m_axis_tlast !== 1'b1)
        fail($sformatf("block %0d: data %h last %b, expected %h last 1", blocks_out, m_axis_tdata, m_axis_tlast,
                       {63'h0, segment_bit[blocks_out % 4096]}));
      if (no_start)
        fail($sformatf("block %0d left m_axis %0.1f ns after release while CTRL.enable reads 0 (started on a stale enable)",
                       blocks_out, $realtime - no_start_from_ns));
      if (first_block_edge < 0)
        first_block_edge = edges_since_clk_release;
      blocks_out++;
      last_block_ns = $realtime;
      if (busy_from() == NEVER_NS)
        idle_from_ns = $realtime > drop_until_ns ? $realtime : drop_until_ns;
    end

    // keep the count history for BLOCKS reads
    history_pointer = (history_pointer + 1) % HISTORY;
    history_ns[history_pointer] = $realtime;
    history_count[history_pointer] = blocks_out;

    // keep whether the array held work after this edge, for the snapshot check
    clk_edges++;
    held_history[clk_edges % 8] = state_now();
    other_history[clk_edges % 8] = other_state_now();
    reserved_history[clk_edges % 8] = reserved_now();

    // For a lone block, note how far before the edge that put its beat on
    // m_axis each of the last judged loads came.
    if (lone_block && m_axis_tvalid === 1'b1 && !output_was_valid)
      for (int i = 0; i < 4; i++) begin
        int distance;
        distance = int'(($realtime - CLK_PERIOD_NS - judged_load_ns[i]) / CLK_PERIOD_NS);
        if (distance >= 1 && distance <= OUTPUT_DISTANCES)
          output_distance[distance] = 1'b1;
      end
    output_was_valid = m_axis_tvalid === 1'b1;
  end

  // Transfers that met a reset

  always @(posedge control_request)
    control_raised_ns = $realtime;

  always @(posedge snapshot_request)
    snapshot_raised_ns = $realtime;

  // Name the reset released between a request and now, if any.
  function automatic string reset_met(realtime raised_ns);
    if (clk_release_ns > raised_ns && clk_release_ns <= $realtime)
      return "rst_n";
    if (apb_release_ns > raised_ns && apb_release_ns <= $realtime)
      return "presetn";
    return "";
  endfunction

  // Sample the one-cycle delivery pulses at the falling edges, away from the
  // edges that change them.
  always @(negedge clk) begin
    string met;
    met = reset_met(control_raised_ns);
    if (started && rst_n === 1'b1 && control_landed === 1'b1 && met != "")
      fail($sformatf("control word %b, requested %0.1f ns before %s was released, reached the clk domain %0.1f ns after the release",
                     dut.clk_control_data, (met == "rst_n" ? clk_release_ns : apb_release_ns) - control_raised_ns,
                     met, $realtime - (met == "rst_n" ? clk_release_ns : apb_release_ns)));
  end

  always @(negedge pclk) begin
    string met;
    met = reset_met(snapshot_raised_ns);
    if (started && presetn === 1'b1 && snapshot_landed === 1'b1 && met != "")
      fail($sformatf("snapshot %h, requested %0.1f ns before %s was released, reached the pclk domain %0.1f ns after the release",
                     dut.apb_snapshot, (met == "rst_n" ? clk_release_ns : apb_release_ns) - snapshot_raised_ns,
                     met, $realtime - (met == "rst_n" ? clk_release_ns : apb_release_ns)));
  end

  // Handshake rules

  // Each check runs at an edge of the crossing's own clock and reads the values
  // from before that edge, so a rule over two edges judges the update at the
  // first of them.
  localparam int CONTROL_CROSSING = 0;
  localparam int STATUS_CROSSING = 1;
  bit sender_ran [2];
  logic request_was [2];
  logic acknowledge_was [2];
  logic [63:0] held_was [2];
  logic synced_was [2];
  int deliveries [2];

  function automatic string crossing_name(int crossing);
    return crossing == CONTROL_CROSSING ? "u_control_crossing" : "u_status_crossing";
  endfunction

  // The sending half may drop the request only at the edge that sees the
  // synchronized acknowledge, or in reset, and raise it only after that
  // acknowledge has fallen. The held data must not change at an edge where the
  // request was high, in reset or not, since the receiving half may still be
  // taking it.
  function automatic void check_sender(int crossing, logic reset_n, logic request, logic acknowledge,
                                       logic [63:0] held);
    bit running;
    if (!started)
      return;
    running = reset_n === 1'b1;
    if (request_was[crossing] === 1'b1 && held !== held_was[crossing])
      fail($sformatf("%s: held_data changed from %h to %h while the request was high", crossing_name(crossing),
                     held_was[crossing], held));
    if (running && sender_ran[crossing]) begin
      if (request_was[crossing] === 1'b1 && acknowledge_was[crossing] === 1'b0 && request !== 1'b1)
        fail($sformatf("%s: request fell to %b while acknowledge_synced was low", crossing_name(crossing), request));
      if (request_was[crossing] === 1'b0 && acknowledge_was[crossing] === 1'b1 && request !== 1'b0)
        fail($sformatf("%s: request rose to %b while acknowledge_synced was still high", crossing_name(crossing),
                       request));
    end
    sender_ran[crossing] = running;
    request_was[crossing] = request;
    acknowledge_was[crossing] = acknowledge;
    held_was[crossing] = held;
  endfunction

  // A destination_valid pulse belongs to the request that request_synced showed
  // one edge earlier. Count the pulses from each rise of request_synced, and
  // start again at every reset of the receiving half. A delivery of a request
  // that was up at the release is left to the watch above.
  function automatic void check_receiver(int crossing, logic reset_n, logic synced, logic valid);
    if (!started || reset_n !== 1'b1) begin
      synced_was[crossing] = 1'b0;
      deliveries[crossing] = 0;
      return;
    end
    if (valid !== 1'b0 && synced_was[crossing] !== 1'b1)
      fail($sformatf("%s: destination_valid %b with no request up (request_synced low one edge earlier)",
                     crossing_name(crossing), valid));
    else if (valid !== 1'b0 && ++deliveries[crossing] > 1)
      fail($sformatf("%s: destination_valid %b, delivery %0d since request_synced rose", crossing_name(crossing),
                     valid, deliveries[crossing]));
    if (synced === 1'b1 && synced_was[crossing] !== 1'b1)
      deliveries[crossing] = 0;
    synced_was[crossing] = synced;
  endfunction

  always @(posedge dut.u_control_crossing.source_clk)
    check_sender(CONTROL_CROSSING, dut.u_control_crossing.source_rst_n, dut.u_control_crossing.request,
                 dut.u_control_crossing.acknowledge_synced, 64'(dut.u_control_crossing.held_data));

  always @(posedge dut.u_control_crossing.destination_clk)
    check_receiver(CONTROL_CROSSING, dut.u_control_crossing.destination_rst_n, dut.u_control_crossing.request_synced,
                   dut.u_control_crossing.destination_valid);

  always @(posedge dut.u_status_crossing.source_clk)
    check_sender(STATUS_CROSSING, dut.u_status_crossing.source_rst_n, dut.u_status_crossing.request,
                 dut.u_status_crossing.acknowledge_synced, 64'(dut.u_status_crossing.held_data));

  always @(posedge dut.u_status_crossing.destination_clk)
    check_receiver(STATUS_CROSSING, dut.u_status_crossing.destination_rst_n, dut.u_status_crossing.request_synced,
                   dut.u_status_crossing.destination_valid);

  always @(posedge pclk) begin
    if (started && presetn !== 1'b1 && pready !== 1'b0)
      fail($sformatf("pready %b during presetn", pready));
    if (started && ($isunknown(pready) || $isunknown(pslverr)))
      fail($sformatf("unknown APB output: pready %b pslverr %b", pready, pslverr));
  end

  // IDLE model

  // Time the oldest block still in the array had its descriptor taken, or never.
  function automatic realtime busy_from();
    int accepted;
    accepted = next_block + (next_part != 0 ? 1 : 0);
    if (blocks_out >= accepted)
      return NEVER_NS;
    return descriptor_ns[blocks_out % DESCRIPTORS];
  endfunction

  // IDLE must read 0 on a read set up the lag after the descriptor of a block
  // that is still in the array, and 1 on a read set up the lag after the array
  // last held work.
  function automatic int idle_rule(realtime setup_ns, bit before_reset);
    realtime busy_ns;
    realtime idle_ns;
    busy_ns = before_reset ? busy_from_before_ns : busy_from();
    idle_ns = before_reset ? idle_from_before_ns : idle_from_ns;
    if (busy_ns <= setup_ns - IDLE_LAG_NS)
      return IDLE_ZERO;
    if (idle_ns <= setup_ns - IDLE_LAG_NS)
      return IDLE_ONE;
    return IDLE_EITHER;
  endfunction

  // Register model

  // BLOCKS may read any count the output side held within the snapshot age,
  // and only counts from after the last rst_n assertion. Before that reset
  // takes effect in the pclk domain, only counts from before it are allowed.
  function automatic void blocks_allowed(realtime response_ns, bit before_reset, output int bounds [2],
                                         output string range);
    int low;
    int high;
    int pointer;
    realtime newest_ns;
    realtime reset_ns;
    newest_ns = before_reset ? clk_assert_ns - SAME_TIME_NS : response_ns;
    reset_ns = before_reset ? previous_clk_assert_ns : clk_assert_ns;
    low = 1 << 30;
    high = -1;
    for (int i = 0; i < HISTORY; i++) begin
      pointer = (history_pointer - i + HISTORY) % HISTORY;
      if (history_ns[pointer] > newest_ns)
        continue;
      if (history_ns[pointer] < response_ns - SNAPSHOT_AGE_NS || history_ns[pointer] < reset_ns)
        break;
      if (history_count[pointer] < low)
        low = history_count[pointer];
      if (history_count[pointer] > high)
        high = history_count[pointer];
    end
    // a read right after the reset edge may show the cleared count
    if (reset_ns > response_ns - SNAPSHOT_AGE_NS && reset_ns <= response_ns)
      low = 0;
    if (high < 0)
      high = 0;
    if (low > high)
      low = high;
    range = $sformatf("%0d to %0d", low, high);
    bounds[0] = low;
    bounds[1] = high;
  endfunction

  // A bit must read 1 once its error is older than the snapshot age, unless a
  // clear was written after it, or shortly before it with no reset between.
  function automatic logic [31:0] status_required(realtime response_ns, bit before_reset);
    logic [31:0] bits;
    bit was_raised;
    bit was_cleared;
    realtime raised_ns;
    realtime cleared_ns;
    realtime reset_ns;
    bits = '0;
    reset_ns = before_reset ? previous_clk_assert_ns : clk_assert_ns;
    for (int b = 0; b < 6; b++) begin
      was_raised = before_reset ? raised_before[b] : raised[b];
      was_cleared = before_reset ? cleared_before[b] : cleared[b];
      raised_ns = before_reset ? raise_ns_before[b] : raise_ns[b];
      cleared_ns = before_reset ? clear_ns_before[b] : clear_ns[b];
      if (!was_raised || raised_ns > response_ns - SNAPSHOT_AGE_NS)
        continue;
      if (was_cleared && cleared_ns >= raised_ns)
        continue;
      if (was_cleared && raised_ns < cleared_ns + CLEAR_FLIGHT_NS &&
          !(reset_ns > cleared_ns && reset_ns < raised_ns) &&
          !(apb_assert_ns > cleared_ns && apb_assert_ns < raised_ns))
        continue;
      bits[b] = 1'b1;
    end
    return bits;
  endfunction

  function automatic logic [31:0] status_allowed(bit before_reset);
    logic [31:0] bits;
    bits = '0;
    for (int b = 0; b < 6; b++)
      bits[b] = before_reset ? raised_before[b] : raised[b];
    return bits;
  endfunction

  // Take what a read may return at its response edge, before a reset that
  // falls later in the access changes the model. With before_reset, take it
  // from the state the last rst_n assertion cleared.
  function automatic void take_model(realtime setup_ns, realtime response_ns, bit before_reset,
                                     output logic [31:0] allowed, output logic [31:0] required, output int bounds [2],
                                     output string range, output int idle);
    idle = idle_rule(setup_ns, before_reset);
    allowed = status_allowed(before_reset);
    required = status_required(response_ns, before_reset);
    blocks_allowed(response_ns, before_reset, bounds, range);
  endfunction

  // APB master

  // The master idles while presetn is low, as a master on the same reset
  // would, so an access in flight at the assertion is dropped unchecked.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit dropped);
    realtime setup_ns;
    realtime response_ns;
    realtime done_ns;
    int waits;
    int allowed_waits;
    string what;
    string range;
    logic [31:0] allowed;
    logic [31:0] required;
    int blocks_ok [2];
    int idle;

    what = $sformatf("%s %s", write ? "write of" : "read of", register_name(address));
    dropped = 1'b0;
    error = 1'b0;
    read_data = '0;
    @(posedge pclk);
    setup_ns = $realtime;
    last_setup_ns = setup_ns;
    if (presetn !== 1'b1) begin
      dropped = 1'b1;
      return;
    end
    // A setup phase in the synchronizer's two cycles may wait two cycles.
    allowed_waits = (apb_release_ns > setup_ns - 2.0 * PCLK_PERIOD_NS) ? 2 : 0;
    #(APB_DRIVE_NS);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    // Take the model just before the response edge, so that an rst_n edge in
    // the same time step may go either way.
    #(PCLK_PERIOD_NS - APB_DRIVE_NS - 0.01);
    take_model(setup_ns, setup_ns + PCLK_PERIOD_NS, 1'b0, allowed, required, blocks_ok, range, idle);
    @(posedge pclk);
    response_ns = $realtime;
    #(APB_DRIVE_NS);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && presetn === 1'b1 && waits < APB_HANG_CYCLES) begin
      waits++;
      response_ns = $realtime;
      take_model(setup_ns, response_ns, 1'b0, allowed, required, blocks_ok, range, idle);
      @(posedge pclk);
    end
    done_ns = $realtime;
    if (presetn !== 1'b1 || apb_assert_ns > setup_ns) begin
      dropped = 1'b1;
    end else if (pready !== 1'b1) begin
      fail($sformatf("APB %s hung: pready low for %0d cycles from %0.1f ns", what, waits, setup_ns));
      dropped = 1'b1;
    end else begin
      read_data = prdata;
      error = pslverr;
      if (waits > allowed_waits)
        fail($sformatf("APB %s took %0d wait states, allowed %0d (setup at %0.1f ns, %0.1f ns after presetn release)",
                       what, waits, allowed_waits, setup_ns, setup_ns - apb_release_ns));
      if ($isunknown(pslverr) || $isunknown(prdata))
        fail($sformatf("APB %s: pslverr %b prdata %h unknown", what, pslverr, prdata));
      check_access(write, address, data, read_data, error, what, setup_ns, response_ns, done_ns, allowed, required,
                   blocks_ok, range, idle);
    end
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Check pslverr against the clk domain's state, then the value or the
  // write's effect, at the completion edge. The access is answered at
  // response_ns, the edge that registers pready and pslverr.
  function automatic void check_access(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] read_data,
                                       bit error, string what, realtime setup_ns, realtime response_ns,
                                       realtime done_ns, logic [31:0] allowed, logic [31:0] required,
                                       int blocks_ok [2], string range, int idle);
    bit clk_side;
    bit in_reset;
    bit refused;
    bit in_window;
    bit at_edge;
    bit may_error;
    int edges;
    string since;
    clk_side = address == ADDRESS_CTRL || address == ADDRESS_STATUS || address == ADDRESS_BLOCKS;
    in_reset = clk_assert_ns <= response_ns + SAME_TIME_NS && (rst_n !== 1'b1 || clk_release_ns > response_ns);
    edges = pclk_edges_after(clk_assert_ns, response_ns, at_edge);
    refused = in_reset && edges >= REFUSAL_EDGE;
    in_window = in_reset && !refused;

    // An edge at the assertion itself may count as the first. A setup edge
    // within a picosecond of the settling time counts as at it, so that access
    // must complete normally.
    may_error = refused || in_window && at_edge && edges == REFUSAL_EDGE - 1 ||
                setup_ns < last_release_ns + SETTLE_PCLK * PCLK_PERIOD_NS - SAME_TIME_NS;
    if (!clk_side && error)
      fail($sformatf("APB %s completed with pslverr", what));
    if (clk_side && refused && !error)
      fail($sformatf("APB %s completed without pslverr while the clk domain was in reset (answered at pclk edge %0d after rst_n fell, %0.1f ns after it), read %h",
                     what, edges, response_ns - clk_assert_ns, read_data));
    if (clk_side && error && !may_error && in_window)
      fail($sformatf("APB %s completed with pslverr, answered at pclk edge %0d after rst_n fell (%0.1f ns after it), before edge %0d",
                     what, edges, response_ns - clk_assert_ns, REFUSAL_EDGE));
    else if (clk_side && error && !may_error)
      fail($sformatf("APB %s completed with pslverr %0.1f ns after the last reset ended (setup at %0.1f ns)",
                     what, setup_ns - last_release_ns, setup_ns));
    if (error && read_data !== '0)
      fail($sformatf("APB %s: pslverr with read data %h", what, read_data));
    if (error && address == ADDRESS_STATUS && !write)
      refused_status_reads++;
    if (error)
      return;

    // answered before the APB side saw rst_n, so with the values from before it
    since = "since rst_n";
    if (in_window && clk_assert_ns < response_ns - SAME_TIME_NS) begin
      take_model(setup_ns, response_ns, 1'b1, allowed, required, blocks_ok, range, idle);
      since = "before rst_n";
    end
    if (write) begin
      if (address == ADDRESS_CTRL)
        apb_enable = data[0];
      // A clear completed after rst_n fell is lost with the bits the reset clears.
      if (address == ADDRESS_STATUS && rst_n === 1'b1)
        for (int b = 0; b < 6; b++)
          if (data[b]) begin
            cleared[b] = 1'b1;
            clear_ns[b] = done_ns;
          end
      if (read_data !== '0)
        fail($sformatf("APB %s read data %h, expected 0", what, read_data));
      return;
    end
    case (address)
      ADDRESS_ID:
        if (read_data !== ID_VALUE)
          fail($sformatf("APB read of ID: %h, expected %h", read_data, ID_VALUE));
      ADDRESS_CTRL:
        if (read_data !== {31'h0, apb_enable})
          fail($sformatf("APB read of CTRL: %h, expected %h", read_data, {31'h0, apb_enable}));
      ADDRESS_STATUS: begin
        idle_reads[idle]++;
        if (idle == IDLE_ZERO && read_data[6])
          fail($sformatf("APB read of STATUS: %h, IDLE 1 with a block whose descriptor was taken %0.1f ns before the setup edge still in the array %s",
                         read_data, setup_ns - (since == "since rst_n" ? busy_from() : busy_from_before_ns), since));
        if (idle == IDLE_ONE && !read_data[6])
          fail($sformatf("APB read of STATUS: %h, IDLE 0 with the array empty from %0.1f ns before the setup edge %s",
                         read_data, setup_ns - (since == "since rst_n" ? idle_from_ns : idle_from_before_ns), since));
        if ((read_data & ~(allowed | IDLE_BIT)) != '0)
          fail($sformatf("APB read of STATUS: %h, but only %h was raised %s (stale)", read_data, allowed, since));
        if ((read_data & required) != required)
          fail($sformatf("APB read of STATUS: %h, expected bits %h set (error raised %0.1f ns before, after every clear and reset)",
                         read_data, required, response_ns - raise_ns[5]));
      end
      ADDRESS_BLOCKS:
        if (int'(read_data) < blocks_ok[0] || int'(read_data) > blocks_ok[1])
          fail($sformatf("APB read of BLOCKS: %0d, expected %s (blocks out %s within the snapshot age)",
                         read_data, range, since));
      default: ;
    endcase
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit dropped;
    apb_access(1'b0, address, 32'h0, value, error, dropped);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] value;
    bit dropped;
    apb_access(1'b1, address, data, value, error, dropped);
  endtask

  // Poll until an access completes without pslverr.
  task automatic apb_read_settled(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_read(address, value, error);
      tries++;
    end while (error && tries < 30);
    if (error)
      fail($sformatf("APB read of %s: pslverr on 30 reads in a row", register_name(address)));
  endtask

  task automatic apb_write_settled(input logic [11:0] address, input logic [31:0] data);
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_write(address, data, error);
      tries++;
    end while (error && tries < 30);
    if (error)
      fail($sformatf("APB write of %s: pslverr on 30 writes in a row", register_name(address)));
  endtask

  // Resets

  task automatic assert_reset(int kind);
    if (kind != RESET_APB) begin
      busy_from_before_ns = busy_from();
      idle_from_before_ns = idle_from_ns;
      idle_from_ns = NEVER_NS;
      stray_data = 1'b0;
      drop_until_ns = -1.0e9;
      rst_n = 1'b0;
      previous_clk_assert_ns = clk_assert_ns;
      clk_assert_ns = $realtime;
      restart_sender();
      blocks_out = 0;
      for (int b = 0; b < 6; b++) begin
        raised_before[b] = raised[b];
        raise_ns_before[b] = raise_ns[b];
        cleared_before[b] = cleared[b];
        clear_ns_before[b] = clear_ns[b];
        raised[b] = 1'b0;
        cleared[b] = 1'b0;
      end
      history_pointer = (history_pointer + 1) % HISTORY;
      history_ns[history_pointer] = $realtime;
      history_count[history_pointer] = 0;
    end
    if (kind != RESET_CLK) begin
      presetn = 1'b0;
      apb_assert_ns = $realtime;
      apb_enable = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
    end
  endtask

  task automatic release_reset(int kind);
    if (kind != RESET_APB) begin
      rst_n = 1'b1;
      clk_release_ns = $realtime;
      first_block_edge = -1;
      idle_from_ns = $realtime + RELEASE_IDLE_NS;
    end
    if (kind != RESET_CLK) begin
      presetn = 1'b1;
      apb_release_ns = $realtime;
    end
    last_release_ns = $realtime;
  endtask

  // One access during rst_n alone, which must complete with pslverr.
  task automatic access_in_reset(int step);
    logic [31:0] value;
    bit error;
    bit dropped;
    repeat (6) @(posedge pclk);
    case (step % 4)
      0: apb_read(ADDRESS_CTRL, value, error);
      1: apb_read(ADDRESS_STATUS, value, error);
      2: apb_read(ADDRESS_BLOCKS, value, error);
      default: apb_access(1'b1, ADDRESS_CTRL, {31'h0, !apb_enable}, value, error, dropped);
    endcase
  endtask

  // One access answered at the second or third pclk edge after rst_n falls,
  // which must complete normally. In the STATUS clear sweep it writes CTRL 0
  // while the clear, which carries enable 1, may still be crossing, so that
  // the write must take effect after release against a stale enable.
  task automatic access_in_window(int transfer, int step);
    logic [31:0] value;
    bit error;
    bit dropped;
    if (step % 2 == 1)
      @(posedge pclk);
    case (transfer)
      TRANSFER_CLEAR: apb_access(1'b1, ADDRESS_CTRL, 32'h0, value, error, dropped);
      TRANSFER_BLOCKS: apb_read(ADDRESS_BLOCKS, value, error);
      default: apb_read(ADDRESS_STATUS, value, error);
    endcase
  endtask

  // Case steps

  task automatic start_case(string name);
    case_name = name;
    case_failed = 1'b0;
    case_fail_lines = 0;
  endtask

  task automatic end_case();
    if (case_fail_lines > FAIL_LINES_PER_CASE)
      $display("FAIL %s: %0d more failures", case_name, case_fail_lines - FAIL_LINES_PER_CASE);
    if (!case_failed) begin
      cases_passed++;
      group_passed++;
    end else begin
      group_failed++;
    end
    case_name = "";
  endtask

  task automatic wait_for_bad_kind();
    int waited;
    bad_kind_pending = 1'b1;
    waited = 0;
    while (bad_kind_pending && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (bad_kind_pending) begin
      fail("TUSER = 3 beat not taken within 400 clk cycles");
      bad_kind_pending = 1'b0;
      beat_on_bus = 1'b0;
    end
  endtask

  // Wait for a count of blocks out, for at most 2,000 clk cycles.
  task automatic wait_blocks(int count);
    int waited;
    waited = 0;
    while (blocks_out < count && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (blocks_out < count)
      fail($sformatf("%0d blocks out after 2,000 clk cycles, waited for %0d", blocks_out, count));
  endtask

  // Reset both domains again after a case that left the registers refusing
  // every access. It is no case of its own.
  task automatic recover();
    $display("[reset] registers still refuse access after %s, both resets applied to go on", case_name);
    assert_reset(RESET_BOTH);
    #(RESET_NS);
    release_reset(RESET_BOTH);
    repeat (SETTLE_PCLK + 20) @(posedge pclk);
  endtask

  // Bring the registers to CTRL = 1, STATUS = 0 and idle crossings.
  task automatic restore();
    logic [31:0] value;
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDRESS_CTRL, value, error);
      tries++;
    end while (error && tries < 40);
    if (error)
      recover();
    if (apb_enable !== 1'b1)
      apb_write_settled(ADDRESS_CTRL, 32'h1);
    if (status_allowed(1'b0) != '0) begin
      apb_write_settled(ADDRESS_STATUS, 32'h3F);
      wait_until(clear_ns[0] + CLEAR_FLIGHT_NS);
      for (int b = 0; b < 6; b++)
        raised[b] = 1'b0;
    end
    tries = 0;
    while (!control_idle && tries < 100) begin
      @(posedge pclk);
      tries++;
    end
    if (!control_idle)
      fail("CTRL crossing still busy 100 pclk cycles after the last write");
    // check_access has judged IDLE
    apb_read_settled(ADDRESS_STATUS, value);
    if ((value & ~IDLE_BIT) !== '0)
      fail($sformatf("STATUS %h after a clear of every bit", value));
  endtask

  // Set the stage for a transfer and launch it. Returns once the launch has
  // begun; the caller places the reset from the crossing's request.
  task automatic launch_transfer(int transfer);
    bit error;
    case (transfer)
      TRANSFER_CTRL: begin
        apb_write(ADDRESS_CTRL, 32'h1, error);
        apb_write(ADDRESS_CTRL, 32'h0, error);
      end
      TRANSFER_CLEAR: begin
        apb_write(ADDRESS_STATUS, BAD_KIND_BIT, error);
      end
      TRANSFER_BLOCKS: wait_blocks(blocks_out + 1);
      default: begin
        wait_for_bad_kind();
        repeat (2) @(posedge clk);
      end
    endcase
  endtask

  task automatic prepare_transfer(int transfer);
    logic [31:0] value;
    case (transfer)
      TRANSFER_CLEAR: begin
        wait_for_bad_kind();
        #(SNAPSHOT_AGE_NS);
        apb_read_settled(ADDRESS_STATUS, value);
      end
      TRANSFER_BLOCKS: wait_blocks(3);
      default: ;
    endcase
  endtask

  // Wait for the request that starts the transfer, then for the step's delay.
  task automatic wait_launch(int transfer, realtime delay, output realtime launch_ns, output bit found);
    found = 1'b0;
    fork
      begin
        if (transfer == TRANSFER_CTRL || transfer == TRANSFER_CLEAR)
          @(posedge control_request);
        else
          @(posedge snapshot_request);
        found = 1'b1;
      end
      begin
        #(2000.0);
      end
    join_any
    disable fork;
    launch_ns = $realtime;
    if (found)
      #(delay);
  endtask

  // One reset of one kind at one step of one transfer
  task automatic run_case(int kind, int transfer, int step);
    logic [31:0] value;
    bit error;
    bit found;
    realtime launch_ns;
    realtime assert_ns;
    logic [11:0] first_address;

    start_case($sformatf("%s during %s, step %0d", reset_name(kind), transfer_name(transfer), step));
    prepare_transfer(transfer);

    // launch, and place the reset from the request
    fork
      if (transfer == TRANSFER_CTRL)
        launch_transfer(transfer);
      begin
        if (transfer != TRANSFER_CTRL)
          launch_transfer(transfer);
        wait_launch(transfer, step * CLK_PERIOD_NS + phase_ns, launch_ns, found);
        if (!found)
          fail("no request of the crossing within 2 us of the launch");
        assert_reset(kind);
        assert_ns = $realtime;
      end
    join

    // hold the reset for its minimum length, offering the first beat at once
    if (kind != RESET_APB && transfer == TRANSFER_CLEAR)
      bad_kind_pending = 1'b1;
    accept_watch = kind != RESET_APB;
    if (kind == RESET_CLK && transfer != TRANSFER_CTRL)
      access_in_window(transfer, step);
    if (kind == RESET_CLK)
      access_in_reset(step);
    wait_until(assert_ns + RESET_NS);
    release_reset(kind);
    if (verbose)
      $display("[case] %s: request at %0.2f ns, reset %0.2f to %0.2f ns", case_name, launch_ns, assert_ns, $realtime);
    if (kind == RESET_APB && transfer == TRANSFER_CLEAR)
      bad_kind_pending = 1'b1;
    no_start = apb_enable == 1'b0;
    no_start_from_ns = $realtime;

    // first access in the first pclk cycle after release
    case ((step + kind) % 4)
      0: first_address = ADDRESS_ID;
      1: first_address = ADDRESS_CTRL;
      2: first_address = ADDRESS_STATUS;
      default: first_address = ADDRESS_BLOCKS;
    endcase
    apb_read(first_address, value, error);

    // poll the transfer's register until it answers
    case (transfer)
      TRANSFER_CTRL: apb_read_settled(ADDRESS_CTRL, value);
      TRANSFER_BLOCKS: apb_read_settled(ADDRESS_BLOCKS, value);
      default: apb_read_settled(ADDRESS_STATUS, value);
    endcase
    if (kind != RESET_APB && accept_watch)
      fail("first beat offered at release not taken by the time the registers answered");

    // The clk copy of enable must match CTRL, so no block starts while it reads 0.
    if (no_start) begin
      wait_until(no_start_from_ns + 1500.0);
      no_start = 1'b0;
      apb_write_settled(ADDRESS_CTRL, 32'h1);
    end
    if (kind != RESET_APB) begin
      repeat (400) begin
        if (first_block_edge >= 0)
          break;
        @(posedge clk);
      end
      if (first_block_edge < 0)
        fail("no block left m_axis within 400 clk cycles of CTRL.enable = 1 after rst_n");
    end else begin
      value = blocks_out;
      repeat (400) begin
        if (blocks_out != value)
          break;
        @(posedge clk);
      end
      if (blocks_out == value)
        fail("no block left m_axis within 400 clk cycles after presetn");
    end

    // settled reads, the error raised at release now older than a clear's flight
    if (raised[5] && $realtime < raise_ns[5] + CLEAR_FLIGHT_NS + 60.0)
      wait_until(raise_ns[5] + CLEAR_FLIGHT_NS + 60.0);
    apb_read(ADDRESS_STATUS, value, error);
    if (transfer == TRANSFER_CLEAR && !error && (value & ~IDLE_BIT) !== BAD_KIND_BIT)
      fail($sformatf("STATUS %h, expected %h: the error raised %0.1f ns after release was cleared (clear launched %0.1f ns before the reset)",
                     value, BAD_KIND_BIT, raise_ns[5] - last_release_ns, assert_ns - launch_ns));
    apb_read(ADDRESS_BLOCKS, value, error);
    apb_read(ADDRESS_CTRL, value, error);
    apb_read(ADDRESS_ID, value, error);
    restore();
    end_case();
  endtask

  // Sweep one reset kind over every clk cycle of one transfer.
  task automatic sweep(int kind, int transfer, int steps);
    group_passed = 0;
    group_failed = 0;
    for (int step = 0; step < steps; step++)
      if ((step + stride_offset) % stride == 0)
        run_case(kind, transfer, step);
    $display("[reset] %s during %s: %0d steps passed, %0d failed (at %0.1f us)", reset_name(kind),
             transfer_name(transfer), group_passed, group_failed, $realtime / 1000.0);
  endtask

  // Time one transfer with no reset, from its request to an idle crossing.
  task automatic measure(int transfer, output int steps);
    realtime launch_ns;
    realtime idle_ns;
    bit found;
    int idle_cycles;
    prepare_transfer(transfer);
    fork
      if (transfer == TRANSFER_CTRL)
        launch_transfer(transfer);
      begin
        if (transfer != TRANSFER_CTRL)
          launch_transfer(transfer);
        wait_launch(transfer, 0.0, launch_ns, found);
      end
    join
    if (!found) begin
      fail($sformatf("%s: no request of the crossing", transfer_name(transfer)));
      steps = RESET_CYCLES;
      return;
    end
    // a second CTRL write follows the first once the crossing frees
    @(posedge clk);
    if (transfer == TRANSFER_CTRL || transfer == TRANSFER_CLEAR) begin
      idle_cycles = 0;
      idle_ns = $realtime;
      while (idle_cycles < 4 && $realtime < launch_ns + 4000.0) begin
        @(posedge pclk);
        if (!control_idle)
          idle_cycles = 0;
        else if (idle_cycles++ == 0)
          idle_ns = $realtime;
      end
    end else begin
      while (!snapshot_idle && $realtime < launch_ns + 4000.0)
        @(posedge clk);
      idle_ns = $realtime;
    end
    if ($realtime >= launch_ns + 4000.0)
      fail($sformatf("%s: crossing not idle 4 us after its request", transfer_name(transfer)));
    steps = int'((idle_ns - launch_ns) / CLK_PERIOD_NS) + 3;
    restore();
    $display("[reset] %s: %0.1f ns from request to idle crossing, %0d steps of one clk cycle", transfer_name(transfer),
             idle_ns - launch_ns, steps);
  endtask

  // The clk_side_alive test

  // Place a rst_n edge 1 ns apart across the access, for each access kind. A
  // negative offset puts the edge before the setup edge, up to four pclk
  // cycles. Odd offsets of a CTRL write first clear enable and then write 1.
  task automatic alive_case(bit at_release, int access, int offset);
    logic [31:0] value;
    bit error;
    bit dropped;
    realtime edge_ns;
    int lead;
    logic [31:0] written;

    if (access == 2 || access == 3) begin
      wait_for_bad_kind();
      #(SNAPSHOT_AGE_NS);
    end
    start_case($sformatf("rst_n %s %0d ns %s the setup edge of a %s", at_release ? "released" : "asserted",
                         offset < 0 ? -offset : offset, offset < 0 ? "before" : "from",
                         access == 0 ? "CTRL read" : access == 1 ? "CTRL write" : access == 2 ? "STATUS read" :
                         access == 3 ? "STATUS clear" : "BLOCKS read"));
    written = 32'h0;
    if (access == 1 && offset % 2 != 0) begin
      apb_write_settled(ADDRESS_CTRL, 32'h0);
      written = 32'h1;
    end
    // A release case holds rst_n for the minimum and up to 30 ns more, so that
    // the release can fall at any offset from the access.
    if (at_release) begin
      assert_reset(RESET_CLK);
      #(RESET_NS);
    end
    lead = offset < 0 ? 4 : 0;
    @(negedge pclk);
    edge_ns = $realtime + PCLK_PERIOD_NS / 2.0 + lead * PCLK_PERIOD_NS;
    fork
      begin
        wait_until(edge_ns + offset);
        if (at_release)
          release_reset(RESET_CLK);
        else
          assert_reset(RESET_CLK);
      end
      begin
        repeat (lead) @(posedge pclk);
        case (access)
          0: apb_access(1'b0, ADDRESS_CTRL, 32'h0, value, error, dropped);
          1: apb_access(1'b1, ADDRESS_CTRL, written, value, error, dropped);
          2: apb_access(1'b0, ADDRESS_STATUS, 32'h0, value, error, dropped);
          3: apb_access(1'b1, ADDRESS_STATUS, BAD_KIND_BIT, value, error, dropped);
          default: apb_access(1'b0, ADDRESS_BLOCKS, 32'h0, value, error, dropped);
        endcase
      end
    join
    if (!at_release) begin
      wait_until(clk_assert_ns + RESET_NS);
      release_reset(RESET_CLK);
    end
    no_start = apb_enable == 1'b0;
    no_start_from_ns = $realtime;

    // answer again, with post-reset values
    apb_read_settled(ADDRESS_CTRL, value);
    apb_read(ADDRESS_STATUS, value, error);
    apb_read(ADDRESS_BLOCKS, value, error);
    if (no_start) begin
      wait_until(no_start_from_ns + 1500.0);
      no_start = 1'b0;
      apb_write_settled(ADDRESS_CTRL, 32'h1);
    end
    repeat (400) begin
      if (first_block_edge >= 0)
        break;
      @(posedge clk);
    end
    if (first_block_edge < 0)
      fail("no block left m_axis within 400 clk cycles of CTRL.enable = 1 after rst_n");
    apb_read(ADDRESS_STATUS, value, error);
    apb_read(ADDRESS_BLOCKS, value, error);
    restore();
    end_case();
  endtask

  // IDLE cases

  // Load edges of the status crossing, where held_data takes the snapshot
  always @(posedge clk)
    if (dut.u_status_crossing.source_valid === 1'b1 && dut.u_status_crossing.source_ready === 1'b1) begin
      previous_load_ns = load_ns;
      load_ns = $realtime;
      load_pending = 1'b1;
    end

  // A snapshot must show IDLE 0 if the array held work in each of the states
  // that IDLE may come from, and 1 if it held none. This catches a gap where
  // work moves between parts of the array, which no read can show for sure.
  always @(negedge clk) begin
    int held;
    int empty;
    int other_empty;
    bit reserved_seen;
    logic value;
    logic expected;
    if (load_pending) begin
      load_pending = 1'b0;
      held = 0;
      empty = 0;
      other_empty = 0;
      reserved_seen = 1'b0;
      for (int k = 1; k <= IDLE_STATES; k++) begin
        if (held_history[(clk_edges - k) % 8] == STATE_HELD)
          held++;
        if (held_history[(clk_edges - k) % 8] == STATE_EMPTY)
          empty++;
        if (other_history[(clk_edges - k) % 8] == STATE_EMPTY)
          other_empty++;
        if (reserved_history[(clk_edges - k) % 8])
          reserved_seen = 1'b1;
      end
      value = dut.u_status_crossing.held_data[SNAPSHOT_IDLE_BIT];
      // With a beat of the reserved kind alone in the array over the five
      // states, the load must show it in exactly the cycles that the model
      // holds it.
      if (other_empty == IDLE_STATES && reserved_seen) begin
        expected = !(reserved_history[(clk_edges - INPUT_LOAD_FIRST) % 8] ||
                     reserved_history[(clk_edges - INPUT_LOAD_LAST) % 8]);
        reserved_judged[expected ? IDLE_ONE : IDLE_ZERO]++;
        if (clk_edges - reserved_edge >= 1 && clk_edges - reserved_edge <= RESERVED_DISTANCES)
          reserved_distance[clk_edges - reserved_edge] = 1'b1;
        if (verbose)
          $display("[idle] %s: load at %0.3f ns, TUSER = 3 beat taken %0d clk edges before: IDLE %b, expected %b", case_name, load_ns,
                   clk_edges - reserved_edge, value, expected);
        if (value !== expected)
          fail($sformatf("snapshot loaded at %0.3f ns holds IDLE %b, expected %b, with a TUSER = 3 beat alone in the array, taken %0d clk edges before the load (held %0d cycles, IDLE 0 in the loads %0d to %0d edges after it)",
                         load_ns, value, expected, clk_edges - reserved_edge, RESERVED_HELD_EDGES, INPUT_LOAD_FIRST,
                         INPUT_LOAD_LAST + RESERVED_HELD_EDGES - 1));
      end
      if (held == IDLE_STATES && lone_block) begin
        if (clk_edges - descriptor_edge >= DESCRIPTOR_FIRST && clk_edges - descriptor_edge <= DESCRIPTOR_LAST)
          descriptor_distance[clk_edges - descriptor_edge] = 1'b1;
        judged_load_ns[judged_load_pointer] = load_ns;
        judged_load_pointer = (judged_load_pointer + 1) % 4;
      end
      if (held == IDLE_STATES) begin
        snapshots_judged[IDLE_ZERO]++;
        if (value !== 1'b0)
          fail($sformatf("snapshot loaded at %0.3f ns holds IDLE %b with work in the array for the %0d clk edges before",
                         load_ns, value, IDLE_STATES));
      end else if (empty == IDLE_STATES) begin
        snapshots_judged[IDLE_ONE]++;
        if (value !== 1'b1)
          fail($sformatf("snapshot loaded at %0.3f ns holds IDLE %b with the array empty for the %0d clk edges before",
                         load_ns, value, IDLE_STATES));
      end else begin
        snapshots_judged[IDLE_EITHER]++;
      end
    end
  end

  // A plane beat for the last lane with no descriptor is held from the edge
  // that takes it, in the input register and on the lane bus and then in the
  // lane. Send one at each clk edge of a round trip after a snapshot load, so
  // that some loads sample it on the bus, and clear it with rst_n.
  task automatic stray_trial(int trial);
    start_case($sformatf("IDLE in the snapshots with a stray plane beat %0d clk edges after a load", trial));
    drain();
    wait_after_load(trial);
    if (s_axis_tready !== 1'b1 || beat_on_bus)
      fail("input not ready for the stray beat");
    put_beat({1'b1, 2'd1, 3'(LANES - 1), 16'hFFFF, 128'h1});
    bus_stray = 1'b1;
    @(posedge clk);
    #(1.0);
    if (!stray_data)
      fail("stray plane beat not taken at once");
    repeat (40) @(posedge clk);
    assert_reset(RESET_CLK);
    #(RESET_NS);
    release_reset(RESET_CLK);
    restore();
    end_case();
  endtask

  // A beat of the reserved kind is held after the edge that takes it and the
  // next, and then dropped. Send one alone, so that the next snapshot load
  // comes a given number of clk edges after it if the round trip is as long as
  // the last one, and let the snapshot check judge the loads that meet it
  // exactly. The round trip's length changes with the phase of the clocks, so a
  // trial may miss its aim by an edge or two; the trials go on until loads have
  // met the beat at every distance.
  task automatic reserved_trial(int aim);
    int wait_edges;
    start_case($sformatf("IDLE in the snapshots with a TUSER = 3 beat alone, aimed %0d clk edges before a load", aim));
    drain();
    wait_after_load(0);
    @(negedge clk);
    wait_edges = int'((load_ns - previous_load_ns) / CLK_PERIOD_NS) - aim - 1;
    repeat (wait_edges > 0 ? wait_edges : 0) @(negedge clk);
    if (s_axis_tready !== 1'b1 || beat_on_bus)
      fail("input not ready for the TUSER = 3 beat");
    put_beat({1'b1, 2'd3, 3'(next_draw()), 16'hFFFF, {4{next_draw()}}});
    bus_bad_kind = 1'b1;
    @(posedge clk);
    #(1.0);
    if (bus_bad_kind)
      fail("TUSER = 3 beat not taken at once");
    // past the next load and its judgement
    repeat (LAG_TRIALS + 8) @(posedge clk);
    end_case();
  endtask

  // Return at the falling edge of clk before the edge that comes a given number
  // of edges after a load of the status crossing.
  task automatic wait_after_load(int edges);
    do
      @(negedge clk);
    while (dut.u_status_crossing.source_ready !== 1'b1);
    repeat (edges) @(negedge clk);
  endtask

  // Stop the sender between blocks and wait for every block to leave.
  task automatic drain();
    int waited;
    wait (next_part == 0 && !beat_on_bus);
    traffic_on = 1'b0;
    waited = 0;
    while (blocks_out < next_block && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (blocks_out < next_block)
      fail($sformatf("%0d of %0d blocks out 2,000 clk cycles after the sender stopped", blocks_out, next_block));
  endtask

  // Send the next block's descriptor alone, so that the block waits for its data.
  task automatic hold_descriptor();
    data_held = 1'b1;
    traffic_on = 1'b1;
    wait (next_part == 1);
    traffic_on = 1'b0;
  endtask

  // Send the held block's plane and segment, and no further block.
  task automatic release_data();
    data_held = 1'b0;
    traffic_on = 1'b1;
    wait (next_part == 0);
    traffic_on = 1'b0;
  endtask

  task automatic poll_status(ref bit polling);
    logic [31:0] value;
    bit error;
    while (polling)
      apb_read(ADDRESS_STATUS, value, error);
  endtask

  // Poll STATUS back to back across one reset alone, with a block held from
  // before it. Every read must complete with pslverr and read 0, or show IDLE
  // as the model gives it.
  task automatic idle_across_reset(int kind);
    bit polling;
    int earlier [4];
    int counts [4];
    start_case($sformatf("IDLE across %s alone with a block held", reset_name(kind)));
    earlier = '{refused_status_reads, idle_reads[IDLE_ZERO], idle_reads[IDLE_ONE], idle_reads[IDLE_EITHER]};
    drain();
    hold_descriptor();
    polling = 1'b1;
    fork
      poll_status(polling);
      begin
        wait_until(descriptor_ns[next_block % DESCRIPTORS] + IDLE_LAG_NS + 100.0);
        assert_reset(kind);
        #(RESET_NS);
        release_reset(kind);
        // after presetn the block still waits, so send its data
        if (kind == RESET_APB) begin
          wait_until(last_release_ns + SETTLE_PCLK * PCLK_PERIOD_NS + IDLE_LAG_NS);
          release_data();
          drain();
        end
        wait_until(idle_from_ns + IDLE_LAG_NS + 200.0);
        polling = 1'b0;
      end
    join
    data_held = 1'b0;
    counts = '{refused_status_reads - earlier[0], idle_reads[IDLE_ZERO] - earlier[1], idle_reads[IDLE_ONE] - earlier[2],
               idle_reads[IDLE_EITHER] - earlier[3]};
    $display("[reset] IDLE across %s: %0d reads refused, %0d had to show a block held, %0d an empty array, %0d either",
             reset_name(kind), counts[0], counts[1], counts[2], counts[3]);
    if (counts[0] == 0 || counts[1] < 2 || counts[2] == 0)
      fail("the poll missed a phase of the case");
    restore();
    end_case();
  endtask

  // Take a descriptor a given number of clk edges after the status crossing
  // loads its snapshot, and poll STATUS back to back. Then let the block's beat
  // leave m_axis in the same way. Over the trials the change meets every edge of
  // the crossing's round trip, and so the one just after the last state that a
  // load takes in, which is the worst.
  task automatic lag_trial(int trial, int lead, inout realtime worst_fall, inout realtime worst_rise);
    logic [31:0] value;
    bit error;
    int block;
    realtime taken_ns;
    realtime out_ns;
    realtime last_stale;
    realtime first_fresh;
    int after_load;

    start_case($sformatf("IDLE lag with a change %0d clk edges after a snapshot load", trial));
    drain();
    wait_until(idle_from_ns + IDLE_LAG_NS);
    block = next_block;
    segment_bit[block % 4096] = next_draw() & 1;
    data_held = 1'b1;
    // The round trip's length in clk edges changes with the phase of the
    // clocks at the load, so a lead moves the trial to other loads.
    repeat (lead) @(posedge clk);
    wait_after_load(trial);
    if (s_axis_tready !== 1'b1 || beat_on_bus)
      fail("input not ready for the descriptor");
    lone_block = 1'b1;
    put_beat(block_beat(block, 0));
    bus_bad_kind = 1'b0;
    @(posedge clk);
    #(1.0);
    taken_ns = descriptor_ns[block % DESCRIPTORS];
    after_load = int'((taken_ns - load_ns) / CLK_PERIOD_NS);
    if (next_part != 1)
      fail($sformatf("descriptor of block %0d not taken at once", block));

    // IDLE falls, and reads 0 from the bound on
    repeat (trial % 3) @(posedge pclk);
    last_stale = -1.0;
    first_fresh = -1.0;
    do begin
      apb_read(ADDRESS_STATUS, value, error);
      if (!error && value[6])
        last_stale = last_setup_ns - taken_ns;
      else if (!error && first_fresh < 0.0)
        first_fresh = last_setup_ns - taken_ns;
    end while (last_setup_ns < taken_ns + IDLE_LAG_NS + 3.0 * PCLK_PERIOD_NS);
    $display("[reset] descriptor %0d clk edges after a load: IDLE read 1 up to a read set up %0.1f pclk cycles after it, 0 from %0.1f",
             after_load, last_stale / PCLK_PERIOD_NS, first_fresh / PCLK_PERIOD_NS);
    if (last_stale > worst_fall)
      worst_fall = last_stale;

    // Send the data at another distance from a load, hold the block's beat at
    // m_axis and let it go at the same distance from a load as the descriptor.
    m_axis_tready = 1'b0;
    wait_after_load(LAG_TRIALS - 1 - trial);
    release_data();
    repeat (300) begin
      if (m_axis_tvalid === 1'b1)
        break;
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    wait_after_load(trial);
    if (m_axis_tvalid !== 1'b1)
      fail("no beat waiting at m_axis");
    m_axis_tready = 1'b1;
    @(posedge clk);
    #(1.0);
    out_ns = last_block_ns;
    after_load = int'((out_ns - load_ns) / CLK_PERIOD_NS);
    if (blocks_out != block + 1)
      fail($sformatf("beat of block %0d not taken at once (%0d blocks out)", block, blocks_out));
    lone_block = 1'b0;

    // IDLE rises, and reads 1 from the bound on
    repeat ((trial + 1) % 3) @(posedge pclk);
    last_stale = -1.0;
    first_fresh = -1.0;
    do begin
      apb_read(ADDRESS_STATUS, value, error);
      if (!error && !value[6])
        last_stale = last_setup_ns - out_ns;
      else if (!error && first_fresh < 0.0)
        first_fresh = last_setup_ns - out_ns;
    end while (last_setup_ns < out_ns + IDLE_LAG_NS + 3.0 * PCLK_PERIOD_NS);
    $display("[reset] last beat out %0d clk edges after a load: IDLE read 0 up to a read set up %0.1f pclk cycles after it, 1 from %0.1f",
             after_load, last_stale / PCLK_PERIOD_NS, first_fresh / PCLK_PERIOD_NS);
    if (last_stale > worst_rise)
      worst_rise = last_stale;
    end_case();
  endtask

  task automatic idle_cases();
    realtime worst_fall;
    realtime worst_rise;
    int trials;
    string missing;
    group_passed = 0;
    group_failed = 0;
    idle_across_reset(RESET_CLK);
    idle_across_reset(RESET_APB);
    worst_fall = -1.0;
    worst_rise = -1.0;
    trials = 0;
    do begin
      lag_trial(trials % LAG_TRIALS, 5 * (trials / LAG_TRIALS), worst_fall, worst_rise);
      trials++;
      missing = "";
      for (int d = DESCRIPTOR_FIRST; d <= DESCRIPTOR_LAST; d++)
        if (!descriptor_distance[d])
          missing = $sformatf("%s %0d edges after a descriptor,", missing, d);
      for (int d = 1; d <= OUTPUT_DISTANCES; d++)
        if (!output_distance[d])
          missing = $sformatf("%s %0d edges before a beat showed at m_axis,", missing, d);
    end while (trials < LAG_TRIALS || (missing != "" && trials < LAG_TRIALS_MAX));
    $display("[reset] IDLE lag: %0d trials judged loads %0d to %0d clk edges after a lone descriptor and 1 to %0d before its beat showed at m_axis",
             trials, DESCRIPTOR_FIRST, DESCRIPTOR_LAST, OUTPUT_DISTANCES);
    if (missing != "")
      fail($sformatf("%0d lag trials judged no snapshot load at%s with a lone block in the array", trials,
                     missing.substr(0, missing.len() - 2)));
    trials = 0;
    do begin
      reserved_trial(1 + trials % RESERVED_DISTANCES);
      trials++;
      missing = "";
      for (int d = 1; d <= RESERVED_DISTANCES; d++)
        if (!reserved_distance[d])
          missing = $sformatf("%s %0d", missing, d);
    end while (missing != "" && trials < RESERVED_TRIALS);
    $display("[reset] TUSER = 3 beat alone: %0d trials, %0d snapshot loads had to hold IDLE 0, %0d IDLE 1", trials,
             reserved_judged[IDLE_ZERO], reserved_judged[IDLE_ONE]);
    if (missing != "")
      fail($sformatf("%0d TUSER = 3 trials judged no snapshot load at%s clk edges after the beat", trials, missing));
    for (int trial = 0; trial < LAG_TRIALS; trial++)
      stray_trial(trial);
    $display("[reset] IDLE lag: the latest read that still showed the old IDLE was set up %0.1f pclk cycles after a descriptor and %0.1f after a last beat (bound %0d)",
             worst_fall / PCLK_PERIOD_NS, worst_rise / PCLK_PERIOD_NS, int'(IDLE_LAG_NS / PCLK_PERIOD_NS));
    $display("[reset] IDLE: %0d passed, %0d failed (at %0.1f us)", group_passed, group_failed, $realtime / 1000.0);
    traffic_on = 1'b1;
  endtask

  // Main sequence

  initial begin
    int steps;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    s_axis_tdest = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    paddr = '0;
    pwdata = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    started = 1'b0;
    cases_passed = 0;
    cases_failed = 0;
    checks_failed_outside = 0;
    case_name = "";
    clk_assert_ns = -1.0e9;
    clk_release_ns = -1.0e9;
    apb_assert_ns = -1.0e9;
    apb_release_ns = -1.0e9;
    last_release_ns = -1.0e9;
    previous_clk_assert_ns = -1.0e9;
    previous_load_ns = -1.0e9;
    control_raised_ns = -1.0e9;
    snapshot_raised_ns = -1.0e9;
    apb_enable = 1'b1;
    traffic_on = 1'b0;
    bad_kind_pending = 1'b0;
    accept_watch = 1'b0;
    blocks_out = 0;
    edges_since_clk_release = 0;
    no_start = 1'b0;
    first_block_edge = -1;
    data_held = 1'b0;
    idle_from_ns = NEVER_NS;
    drop_until_ns = -1.0e9;
    busy_from_before_ns = NEVER_NS;
    idle_from_before_ns = NEVER_NS;
    load_ns = -1.0e9;
    load_pending = 1'b0;
    bus_stray = 1'b0;
    stray_data = 1'b0;
    clk_edges = 0;
    for (int i = 0; i < 8; i++) begin
      held_history[i] = STATE_UNKNOWN;
      other_history[i] = STATE_UNKNOWN;
      reserved_history[i] = 1'b0;
    end
    reserved_edge = -100;
    descriptor_edge = -100;
    lone_block = 1'b0;
    output_was_valid = 1'b0;
    judged_load_pointer = 0;
    for (int i = 0; i < 4; i++)
      judged_load_ns[i] = -1.0e9;
    for (int d = 0; d <= DESCRIPTOR_LAST; d++)
      descriptor_distance[d] = 1'b0;
    for (int d = 0; d <= OUTPUT_DISTANCES; d++)
      output_distance[d] = 1'b0;
    for (int i = 0; i < 3; i++)
      reserved_judged[i] = 0;
    for (int d = 0; d <= RESERVED_DISTANCES; d++)
      reserved_distance[d] = 1'b0;
    for (int i = 0; i < 3; i++)
      snapshots_judged[i] = 0;
    last_setup_ns = 0.0;
    for (int i = 0; i < 3; i++)
      idle_reads[i] = 0;
    refused_status_reads = 0;
    history_pointer = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_ns[i] = -1.0e9;
      history_count[i] = 0;
    end
    for (int b = 0; b < 6; b++) begin
      raised[b] = 1'b0;
      cleared[b] = 1'b0;
      raise_ns[b] = 0.0;
      clear_ns[b] = 0.0;
      raised_before[b] = 1'b0;
      cleared_before[b] = 1'b0;
      raise_ns_before[b] = 0.0;
      clear_ns_before[b] = 0.0;
    end
    restart_sender();

    // read options
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("stride=%d", stride))
      stride = 1;
    if (stride < 1)
      stride = 1;
    stride_offset = seed % stride;
    if (!$value$plusargs("alive_steps=%d", alive_steps))
      alive_steps = 40;
    if (!$value$plusargs("window_steps=%d", window_steps))
      window_steps = 80;
    run_sweep = !$test$plusargs("alive_only");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("transfer=%d", only_transfer))
      only_transfer = -1;
    run_alive = !$test$plusargs("sweep_only");
    run_idle = run_sweep && run_alive;
    if ($test$plusargs("idle_only")) begin
      run_sweep = 1'b0;
      run_alive = 1'b0;
      run_idle = 1'b1;
    end
    draw_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (draw_state == 0)
      draw_state = 1;
    // place the resets at a seed-dependent point of the clk cycle
    phase_ns = (0.15 + 0.7 * real'(seed % 7) / 7.0) * CLK_PERIOD_NS;
    $display("[reset] seed %0d, stride %0d from %0d, resets held %0.1f ns, placed %0.2f ns into the clk cycle",
             seed, stride, stride_offset, RESET_NS, phase_ns);
    $display("[reset] clk %0.3f ns: resets %0d clk cycles, snapshot age %0.1f ns, clear flight %0.1f ns, first-access window %0d pclk cycles, IDLE lag %0d pclk cycles, %0d lag trials",
             CLK_PERIOD_NS, RESET_CYCLES, SNAPSHOT_AGE_NS, CLEAR_FLIGHT_NS, SETTLE_PCLK,
             int'(IDLE_LAG_NS / PCLK_PERIOD_NS), LAG_TRIALS);
    if (IDLE_LAG_NS > RELEASE_IDLE_LAG_PCLK * PCLK_PERIOD_NS + SAME_TIME_NS)
      fail($sformatf("IDLE lag bound of %0.1f ns exceeds the %0d pclk cycles of release 1.2", IDLE_LAG_NS,
                     RELEASE_IDLE_LAG_PCLK));

    // both resets from the start state, at the minimum length
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_assert_ns = $realtime;
    apb_assert_ns = $realtime;
    // From a random start the reset nets may already be low, with no edge to
    // clear the registers, so check the ports from one clock edge later.
    #(PCLK_PERIOD_NS);
    started = 1'b1;
    wait_until(clk_assert_ns + RESET_NS);
    release_reset(RESET_BOTH);
    traffic_on = 1'b1;
    start_case("power-on reset of both domains");
    begin
      logic [31:0] value;
      bit error;
      apb_read(ADDRESS_ID, value, error);
      apb_read_settled(ADDRESS_CTRL, value);
      apb_read(ADDRESS_STATUS, value, error);
      apb_read(ADDRESS_BLOCKS, value, error);
      repeat (400) begin
        if (first_block_edge >= 0)
          break;
        @(posedge clk);
      end
      if (first_block_edge < 0)
        fail("no block left m_axis within 400 clk cycles of the first reset");
      restore();
    end
    end_case();
    $display("[reset] power-on reset done at %0.1f ns, first block out at clk edge %0d after release",
             $realtime, first_block_edge);

    if (run_idle)
      idle_cases();

    if (run_sweep) begin
      for (int transfer = 0; transfer < 4; transfer++) begin
        if (only_transfer >= 0 && transfer != only_transfer)
          continue;
        measure(transfer, steps);
        for (int kind = 0; kind < 3; kind++)
          sweep(kind, transfer, steps);
      end
    end

    if (run_alive) begin
      group_passed = 0;
      group_failed = 0;
      for (int access = 0; access < ACCESS_KINDS; access++)
        for (int offset = 0; offset < alive_steps; offset++)
          if ((offset + stride_offset) % stride == 0)
            alive_case(1'b0, access, offset);
      $display("[reset] rst_n asserted across APB accesses: %0d passed, %0d failed (at %0.1f us)", group_passed,
               group_failed, $realtime / 1000.0);
      group_passed = 0;
      group_failed = 0;
      for (int access = 0; access < ACCESS_KINDS; access++)
        for (int step = 0; step < window_steps; step++)
          if ((step + stride_offset) % stride == 0)
            alive_case(1'b0, access, -(step + 1));
      $display("[reset] rst_n asserted up to %0d ns before APB accesses: %0d passed, %0d failed (at %0.1f us)",
               window_steps, group_passed, group_failed, $realtime / 1000.0);
      group_passed = 0;
      group_failed = 0;
      for (int access = 0; access < ACCESS_KINDS; access++)
        for (int offset = 0; offset < alive_steps; offset++)
          if ((offset + stride_offset) % stride == 0)
            alive_case(1'b1, access, offset);
      $display("[reset] rst_n released across APB accesses: %0d passed, %0d failed (at %0.1f us)", group_passed,
               group_failed, $realtime / 1000.0);
    end

    $display("[reset] STATUS reads: %0d refused, %0d had to show IDLE 0, %0d IDLE 1, %0d either", refused_status_reads,
             idle_reads[IDLE_ZERO], idle_reads[IDLE_ONE], idle_reads[IDLE_EITHER]);
    $display("[reset] snapshot loads: %0d had to hold IDLE 0, %0d IDLE 1, %0d either", snapshots_judged[IDLE_ZERO],
             snapshots_judged[IDLE_ONE], snapshots_judged[IDLE_EITHER]);
    if (checks_failed_outside > 0)
      $display("[reset] %0d failures outside a case", checks_failed_outside);
    $display("RESET %s: %0d passed, %0d failed", cases_failed == 0 && checks_failed_outside == 0 ? "PASS" : "FAIL",
             cases_passed, cases_failed + checks_failed_outside);
    if (cases_failed != 0 || checks_failed_outside != 0)
      $error("reset bench failed");
    $finish;
  end

  // Stop a run that hangs in a wait of its own.
  initial begin
    #(20.0e6);
    $display("RESET FAIL: 0 passed, 1 failed (time limit of 20 ms reached in %s)", case_name);
    $error("time limit");
    $finish;
  end

endmodule
