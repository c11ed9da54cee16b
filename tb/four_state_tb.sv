// Four-state reset testbench
`timescale 1ns / 1ps

// lane count of the level, the same define that the design reads
`ifndef RPD_LANES
`define RPD_LANES 5
`endif

module four_state_tb;

  localparam int LANES = `RPD_LANES;
  localparam realtime CLK_PERIOD_NS = 8.333;
  localparam realtime CLK_HIGH_NS = $floor(CLK_PERIOD_NS * 500.0) / 1000.0;
  localparam realtime PCLK_PERIOD_NS = 20.0;
  localparam realtime PCLK_OFFSET_NS = 3.3;
  localparam realtime APB_DRIVE_NS = 1.0;
  // 320 ns in whole clk cycles, 39 at 8.333 ns
  localparam realtime RESET_NS = $ceil(320.0 / CLK_PERIOD_NS) * CLK_PERIOD_NS;
  // The APB side takes rst_n through a 2-flop synchronizer, so CTRL, STATUS
  // and BLOCKS refuse from the access answered at this pclk edge after rst_n.
  localparam int REFUSAL_EDGE = 4;
  // First-access window in pclk cycles, as the reset bench derives it: seven
  // pclk cycles and three crossings each way, each crossing one cycle of the
  // sending clock and four of the receiving one (565.0 ns), rounded up, with
  // two cycles more for the assertion spread (31).
  localparam realtime FIRST_ACCESS_NS = 7 * PCLK_PERIOD_NS + 3 * (PCLK_PERIOD_NS + 4 * CLK_PERIOD_NS) +
                                        3 * (CLK_PERIOD_NS + 4 * PCLK_PERIOD_NS);
  localparam int SETTLE_CYCLES = int'($ceil(FIRST_ACCESS_NS / PCLK_PERIOD_NS)) + 2;
  localparam int IDLE_CYCLES = 300;
  // One block a lane, so that the case can be sent again without a reset and
  // still match the lane rotation.
  localparam int CASE_BLOCKS = LANES;
  localparam int IN_DEPTH = 1024;
  localparam int OUT_DEPTH = 1024;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam logic [31:0] ID_VALUE = 32'h5250_0200 + LANES;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h00C;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h010;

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

  // Ports as each clock's receiver sees them just before the edge. Netlist
  // flops update in the same time step as the edge, so direct reads would race.
  clocking at_clk @(clk);
    default input #1step;
    input s_axis_tready, s_axis_lane_ready, m_axis_tdata, m_axis_tlast, m_axis_tvalid, scan_out;
    input s_axis_tvalid, m_axis_tready;
  endclocking

  clocking at_pclk @(pclk);
    default input #1step;
    input prdata, pready, pslverr, psel, penable;
  endclocking

  // Control outputs, their clocks and when each must be known
  localparam int CONTROLS = 7;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "s_axis_tready", "s_axis_lane_ready", "m_axis_tvalid", "m_axis_tlast", "pready", "pslverr", "scan_out"
  };
  localparam int CONTROL_WIDTH [CONTROLS] = '{1, LANES, 1, 1, 1, 1, 8};
  localparam bit CONTROL_ON_PCLK [CONTROLS] = '{0, 0, 0, 0, 1, 1, 0};
  localparam string CONTROL_WHEN [CONTROLS] = '{"", "", "", "m_axis_tvalid high", "", "pready high", ""};

  function automatic logic [7:0] control_value(int index);
    case (index)
      0: return 8'(at_clk.s_axis_tready);
      1: return 8'(at_clk.s_axis_lane_ready);
      2: return 8'(at_clk.m_axis_tvalid);
      3: return 8'(at_clk.m_axis_tlast);
      4: return 8'(at_pclk.pready);
      5: return 8'(at_pclk.pslverr);
      default: return at_clk.scan_out;
    endcase
  endfunction

  function automatic bit control_due(int index);
    case (index)
      3: return at_clk.m_axis_tvalid === 1'b1;
      5: return at_pclk.pready === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  // run state
  bit checking;
  string phase;
  longint cycle;
  longint control_checks [CONTROLS];
  longint tdata_checks;
  longint prdata_checks;
  int apb_accesses;
  realtime reset_start_ns;
  realtime release_ns;

  // case contents
  string case_root;
  logic [175:0] in_mem [IN_DEPTH];
  logic [95:0] out_mem [OUT_DEPTH];
  logic [31:0] meta_mem [8];
  int in_count;
  int out_limit;

  // traffic state
  bit sending;
  bit on_bus;
  int send_pointer;
  int beats_sent;
  int out_pointer;
  int beats_compared;
  int blocks_out;
  int blocks_since_reset;

  // Failure and summary

  function automatic string bits_text(logic [7:0] value, int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, $sformatf("%b", value[i])};
    return text;
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void report_checks();
    string when;
    $display("[four-state] checks made from the first reset release on, at every edge of each output's clock:");
    for (int i = 0; i < CONTROLS; i++) begin
      when = CONTROL_WHEN[i] == "" ? "" : {" with ", CONTROL_WHEN[i]};
      $display("[four-state]   %s %s %0d edges%s", padded(CONTROL_NAME[i], 18),
               padded(CONTROL_ON_PCLK[i] ? "pclk" : "clk", 4), control_checks[i], when);
    end
    $display("[four-state]   %s clk  %0d edges with m_axis_tvalid high", padded("m_axis_tdata", 18), tdata_checks);
    $display("[four-state]   %s pclk %0d edges in the APB access phase", padded("prdata", 18), prdata_checks);
    $display("[four-state] %0d APB accesses, %0d input beats sent, %0d output beats compared with the case",
             apb_accesses, beats_sent, beats_compared);
  endfunction

  function automatic void fail(string reason);
    report_checks();
    $error("%s", reason);
    $display("FOUR-STATE FAIL: %s (phase %s, cycle %0d, %0.3f ns)", reason, phase, cycle, $realtime);
    $finish;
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

  // Known-output checks

  // Name every control output that is unknown at this edge, then stop.
  function automatic void check_controls(bit on_pclk, string edge_name);
    string unknown;
    logic [7:0] value;
    unknown = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if (CONTROL_ON_PCLK[i] != on_pclk || !control_due(i))
        continue;
      control_checks[i]++;
      value = control_value(i);
      if ($isunknown(value))
        unknown = {unknown, unknown == "" ? "" : ", ", CONTROL_NAME[i], " = ", bits_text(value, CONTROL_WIDTH[i])};
    end
    if (unknown != "")
      fail({"unknown control output at ", edge_name, ": ", unknown});
  endfunction

  always @(at_clk) begin
    if (checking) begin
      check_controls(1'b0, clk === 1'b1 ? "clk rise" : "clk fall");
      if (at_clk.m_axis_tvalid === 1'b1) begin
        tdata_checks++;
        if ($isunknown(at_clk.m_axis_tdata))
          fail($sformatf("m_axis_tdata unknown with m_axis_tvalid high: %h", at_clk.m_axis_tdata));
      end
    end
    if (clk === 1'b1)
      take_rise();
  end

  always @(at_pclk) begin
    if (checking) begin
      check_controls(1'b1, pclk === 1'b1 ? "pclk rise" : "pclk fall");
      if (at_pclk.psel === 1'b1 && at_pclk.penable === 1'b1 && at_pclk.pready === 1'b1) begin
        prdata_checks++;
        if ($isunknown(at_pclk.prdata))
          fail($sformatf("prdata unknown in the APB access phase: %h", at_pclk.prdata));
      end
    end
  end

  // Input and output streams

  task automatic load_case(string name);
    string folder;
    folder = {case_root, "/", name};
    for (int i = 0; i < 8; i++) meta_mem[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "/meta.hex"}, meta_mem);
    $readmemh({folder, "/in.hex"}, in_mem);
    $readmemh({folder, "/out.hex"}, out_mem);
    if (meta_mem[5] !== 32'h0 || meta_mem[0] >= IN_DEPTH || meta_mem[1] >= OUT_DEPTH)
      fail({"case ", folder, ": meta.hex missing or larger than the bench's tables"});
    in_count = int'(meta_mem[0]);
    if (in_mem[in_count] !== {176{1'b1}} || out_mem[meta_mem[1]] !== {96{1'b1}})
      fail({"case ", folder, ": end marker not where meta.hex puts it"});
    out_limit = 0;
    while (out_limit < int'(meta_mem[1]) && int'(out_mem[out_limit][95:80]) < CASE_BLOCKS)
      out_limit++;
    $display("[four-state] case %s at %0d lanes: first %0d blocks, %0d output beats", folder, LANES, CASE_BLOCKS,
             out_limit);
  endtask

  function automatic bit beat_ready_to_send(int beat);
    logic [1:0] kind;
    logic [2:0] dest;
    kind = in_mem[beat][148:147];
    dest = in_mem[beat][146:144];
    if (kind == 2'd0 || kind == 2'd3 || dest >= 3'(LANES))
      return 1'b1;
    return s_axis_lane_ready[dest] === 1'b1;
  endfunction

  // Send the case in file order, a data beat only while its lane bit is high.
  always @(negedge clk) begin
    if (!sending || rst_n !== 1'b1) begin
      on_bus = 1'b0;
    end else if (!on_bus) begin
      while (send_pointer < in_count && int'(in_mem[send_pointer][175:160]) >= CASE_BLOCKS)
        send_pointer++;
      if (send_pointer < in_count && beat_ready_to_send(send_pointer))
        on_bus = 1'b1;
    end
    drive_stream();
  end

  function automatic void drive_stream();
    if (on_bus) begin
      s_axis_tdata = in_mem[send_pointer][127:0];
      s_axis_tkeep = in_mem[send_pointer][143:128];
      s_axis_tdest = in_mem[send_pointer][146:144];
      s_axis_tuser = in_mem[send_pointer][148:147];
      s_axis_tlast = in_mem[send_pointer][149];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tdata = '0;
      s_axis_tkeep = '0;
      s_axis_tdest = '0;
      s_axis_tuser = '0;
      s_axis_tlast = 1'b0;
      s_axis_tvalid = 1'b0;
    end
  endfunction

  function automatic void take_rise();
    logic [95:0] expected;
    cycle++;
    if (checking && cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: run took over %0d clk cycles", WATCHDOG_CYCLES));

    // take an input beat
    if (at_clk.s_axis_tvalid === 1'b1 && at_clk.s_axis_tready === 1'b1 && on_bus) begin
      send_pointer++;
      beats_sent++;
      on_bus = 1'b0;
    end

    // compare an output beat
    if (at_clk.m_axis_tvalid === 1'b1 && at_clk.m_axis_tready === 1'b1) begin
      if (out_pointer >= out_limit)
        fail($sformatf("output beat with no block expected: data %h last %b", at_clk.m_axis_tdata,
                       at_clk.m_axis_tlast));
      expected = out_mem[out_pointer];
      if (at_clk.m_axis_tdata !== expected[63:0] || at_clk.m_axis_tlast !== expected[64])
        fail($sformatf("output beat %0d: data %h last %b, expected %h last %b", out_pointer,
                       at_clk.m_axis_tdata, at_clk.m_axis_tlast, expected[63:0], expected[64]));
      out_pointer++;
      beats_compared++;
      if (expected[64]) begin
        blocks_out++;
        blocks_since_reset++;
      end
    end
  endfunction

  task automatic start_traffic();
    @(negedge clk);
    send_pointer = 0;
    out_pointer = 0;
    blocks_out = 0;
    on_bus = 1'b0;
    sending = 1'b1;
  endtask

  task automatic wait_blocks(int count, int limit_cycles);
    int waited;
    waited = 0;
    while (blocks_out < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles)
        fail($sformatf("%0d of %0d blocks out after %0d cycles", blocks_out, count, limit_cycles));
    end
  endtask

  task automatic wait_done();
    wait_blocks(CASE_BLOCKS, 10000);
    if (out_pointer != out_limit)
      fail($sformatf("%0d output beats for %0d blocks, expected %0d", out_pointer, CASE_BLOCKS, out_limit));
    sending = 1'b0;
    $display("[four-state] cycle %0d: %0d blocks out, %0d beats compared", cycle, blocks_out, out_pointer);
  endtask

  // APB master

  task automatic pclk_rise();
    do @(at_pclk); while (pclk !== 1'b1);
  endtask

  // Skip a pclk edge in the same time step as start_ns, which the
  // synchronizer may take either way.
  task automatic wait_pclk_after(realtime start_ns, int edges);
    int seen;
    seen = 0;
    while (seen < edges) begin
      pclk_rise();
      if ($realtime > start_ns)
        seen++;
    end
  endtask

  // Drive each phase a clock-to-output delay after the edge and take the
  // response as sampled at the edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    pclk_rise();
    #(APB_DRIVE_NS);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    pclk_rise();
    #(APB_DRIVE_NS);
    penable = 1'b1;
    waits = 0;
    pclk_rise();
    while (at_pclk.pready !== 1'b1) begin
      waits++;
      if (waits > 4)
        fail($sformatf("APB access of %h: pready not high after %0d wait states", address, waits));
      pclk_rise();
    end
    read_data = at_pclk.prdata;
    error = at_pclk.pslverr;
    apb_accesses++;
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                               input string name);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, 32'h0, value, error);
    $display("[four-state] cycle %0d: read %s: %h, pslverr %b", cycle, name, value, error);
    if (error !== expect_error)
      fail($sformatf("APB read of %s: pslverr %b, expected %b", name, error, expect_error));
    if (value !== expected)
      fail($sformatf("APB read of %s: %h, expected %h", name, value, expected));
  endtask

  // Start no earlier than the first-access window after the last release,
  // before which CTRL, STATUS and BLOCKS may still answer with pslverr.
  task automatic read_every_register(logic [31:0] status, logic [31:0] blocks);
    if ($realtime < release_ns + SETTLE_CYCLES * PCLK_PERIOD_NS)
      #(release_ns + SETTLE_CYCLES * PCLK_PERIOD_NS - $realtime);
    $display("[four-state] cycle %0d: register reads start %0.1f ns after the last release", cycle,
             $realtime - release_ns);
    read_register(ADDRESS_ID, ID_VALUE, 1'b0, "ID");
    read_register(ADDRESS_CTRL, 32'h1, 1'b0, "CTRL");
    // every call comes with the array drained, so IDLE reads 1
    read_register(ADDRESS_STATUS, status | 32'h40, 1'b0, "STATUS");
    read_register(ADDRESS_BLOCKS, blocks, 1'b0, "BLOCKS");
    read_register(ADDRESS_UNMAPPED, 32'h0, 1'b1, "offset 010");
  endtask

  // Resets

  task automatic assert_resets(bit clk_reset, bit apb_reset, string name);
    @(negedge clk);
    #(1.234);
    phase = {name, " asserted"};
    reset_start_ns = $realtime;
    if (clk_reset) begin
      rst_n = 1'b0;
      sending = 1'b0;
      on_bus = 1'b0;
      drive_stream();
      blocks_since_reset = 0;
    end
    if (apb_reset)
      presetn = 1'b0;
    $display("[four-state] cycle %0d: %s asserted", cycle, name);
  endtask

  // Release exactly the minimum length after assertion.
  task automatic release_resets(string name);
    if ($realtime < reset_start_ns + RESET_NS)
      #(reset_start_ns + RESET_NS - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_ns = $realtime;
    phase = {"after ", name};
    $display("[four-state] cycle %0d: %s released after %0.1f ns", cycle, name, $realtime - reset_start_ns);
  endtask

  // Main sequence

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    m_axis_tready = 1'b1;
    paddr = '0;
    pwdata = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    sending = 1'b0;
    on_bus = 1'b0;
    drive_stream();
    checking = 1'b0;
    phase = "start";
    cycle = 0;
    for (int i = 0; i < CONTROLS; i++) control_checks[i] = 0;
    tdata_checks = 0;
    prdata_checks = 0;
    apb_accesses = 0;
    send_pointer = 0;
    beats_sent = 0;
    out_pointer = 0;
    beats_compared = 0;
    blocks_out = 0;
    blocks_since_reset = 0;
    out_limit = 0;
    // Take the five-lane cases, or the folder of the level's lane count.
    if (!$value$plusargs("cases=%s", case_root))
      case_root = LANES == 5 ? "tests/cases" : $sformatf("tests/cases/lanes%0d", LANES);
    $display("[four-state] clk %0.3f ns, pclk %0.1f ns, resets held %0.1f ns, reads %0d pclk cycles after release, state starts unknown",
             CLK_PERIOD_NS, PCLK_PERIOD_NS, RESET_NS, SETTLE_CYCLES);
    load_case("directed");

    // both resets from the unknown start
    #(1.0);
    phase = "both resets asserted";
    reset_start_ns = $realtime;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("[four-state] both resets asserted");
    release_resets("both resets");
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    read_every_register(32'h0, 32'h0);

    // a few blocks
    phase = "traffic";
    start_traffic();
    wait_done();
    repeat (40) @(negedge pclk);
    read_every_register(meta_mem[3], CASE_BLOCKS);

    // rst_n alone with blocks in flight
    start_traffic();
    wait_blocks(2, 10000);
    assert_resets(1'b1, 1'b0, "rst_n alone");

    // Answer the read at the first edge that must refuse. The read drives its
    // setup phase after the next pclk edge and is answered at the one after.
    wait_pclk_after(reset_start_ns, REFUSAL_EDGE - 2);
    $display("[four-state] cycle %0d: CTRL read to be answered at pclk edge %0d after rst_n", cycle, REFUSAL_EDGE);
    read_register(ADDRESS_CTRL, 32'h0, 1'b1, "CTRL in clk reset");
    release_resets("rst_n alone");
    repeat (IDLE_CYCLES) @(negedge clk);
    read_every_register(32'h0, 32'h0);

    // presetn alone with blocks in flight
    phase = "traffic";
    start_traffic();
    wait_blocks(2, 10000);
    assert_resets(1'b0, 1'b1, "presetn alone");
    release_resets("presetn alone");
    wait_done();
    repeat (40) @(negedge pclk);
    read_every_register(meta_mem[3], blocks_since_reset);
    repeat (IDLE_CYCLES) @(negedge clk);

    report_checks();
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
