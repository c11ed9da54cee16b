// Scan shift testbench
`timescale 1ns / 1ps

// The routed netlist runs on the kit's functional models with UNIT_DELAY set to
// #1. Every flop output then moves 1 ns after its clock edge, while the clock
// tree's buffers, the test clock mux and the lane clock gates have no delay, so
// all flops sample within one time step and none can see its neighbour's new
// value. scan_chains.py refuses a netlist whose clock passes anything else.
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int MARGIN = 16;
  localparam int PROGRESS_EDGES = 1000;

  logic clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire m_axis_tlast, m_axis_tvalid, pready, pslverr, s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [31:0] prdata;

  bullhead_rpd dut (
      .clk(clk),
      .rst_n(1'b1),
      .pclk(1'b0),
      .presetn(1'b1),
      .s_axis_tdata(128'h0),
      .s_axis_tkeep(16'h0),
      .s_axis_tuser(2'h0),
      .s_axis_tdest(3'h0),
      .s_axis_tlast(1'b0),
      .s_axis_tvalid(1'b0),
      .s_axis_tready(s_axis_tready),
      // left open, since its width is the level's lane count
      .s_axis_lane_ready(),
      .m_axis_tdata(m_axis_tdata),
      .m_axis_tlast(m_axis_tlast),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tready(1'b0),
      .paddr(12'h0),
      .pwdata(32'h0),
      .prdata(prdata),
      .psel(1'b0),
      .penable(1'b0),
      .pwrite(1'b0),
      .pready(pready),
      .pslverr(pslverr),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  int longest;
  int flush;
  int random_length;
  bit random_bits[SCAN_CHAINS][];
  int checked[SCAN_CHAINS][3];
  int wrong[SCAN_CHAINS];
  int first_wrong[SCAN_CHAINS];
  logic first_got[SCAN_CHAINS];
  bit first_expected[SCAN_CHAINS];

  // Gives bit n of the stream into a chain: zeros, ones, random bits, then zeros.
  function automatic bit stream(int chain, int n);
    if (n < flush) return 1'b0;
    if (n < 2 * flush) return 1'b1;
    if (n < 2 * flush + random_length) return random_bits[chain][n-2*flush];
    return 1'b0;
  endfunction

  function automatic int phase(int n);
    return n < flush ? 0 : (n < 2 * flush ? 1 : 2);
  endfunction

  initial begin
    int total;
    int failed;
    int seed;
    bit [31:0] state;

    // size the stream from the longest chain
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] < 1) $fatal(1, "scan_shift: chain %0d has no flops", chain);
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
    end
    flush = longest + MARGIN;
    random_length = longest + 4 * MARGIN;
    total = 2 * flush + random_length + longest;

    // draw each chain's random bits
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1)) ^ seed;
      if (state == 0) state = 1;
      random_bits[chain] = new[random_length];
      for (int n = 0; n < random_length; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        random_bits[chain][n] = state[0];
      end
      wrong[chain] = 0;
      checked[chain] = '{0, 0, 0};
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d zeros, %0d ones and %0d random bits a chain, %0d edges",
             SCAN_CHAINS, longest, flush, flush, random_length, total);

    // let the clock gates' latches settle with the clock low
    for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = stream(chain, 0);
    #(4 * HALF_PERIOD_NS);

    // shift, then compare each output with the bit that entered its chain length edges earlier
    for (int edge_count = 1; edge_count <= total; edge_count++) begin
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int entered;
        bit expected;
        entered = edge_count - SCAN_LENGTH[chain];
        if (entered >= 0 && entered < 2 * flush + random_length) begin
          expected = stream(chain, entered) ^ SCAN_INVERTED[chain];
          checked[chain][phase(entered)]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = edge_count;
              first_got[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = stream(chain, edge_count);
      end
      clk = 1'b0;
      #(HALF_PERIOD_NS);
      if (edge_count % PROGRESS_EDGES == 0) $display("scan_shift: edge %0d of %0d", edge_count, total);
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s: %0d zeros, %0d ones, %0d random bits checked, %0d wrong",
               chain, SCAN_LENGTH[chain], SCAN_INVERTED[chain] ? "inverted" : "not inverted",
               checked[chain][0], checked[chain][1], checked[chain][2], wrong[chain]);
      if (checked[chain][0] != flush || checked[chain][1] != flush || checked[chain][2] != random_length) begin
        $display("scan_shift: chain %0d FAIL, not every bit was checked", chain);
        failed++;
      end else if (wrong[chain] > 0) begin
        $display("scan_shift: chain %0d FAIL, first wrong bit at edge %0d: got %b, expected %b",
                 chain, first_wrong[chain], first_got[chain], first_expected[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
      $fatal(1, "scan_shift: %0d chains failed", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
