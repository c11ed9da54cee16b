// Block dispatch

module dispatch #(
    parameter int LANES = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             enable,
    input  logic             head_valid,
    input  logic [31:0]      head_word,
    output logic             head_pop,
    input  logic [LANES-1:0] block_loaded,
    input  logic [LANES-1:0] start_ready,
    output logic [LANES-1:0] start_valid,
    output logic [6:0]       start_width,
    output logic [6:0]       start_height,
    output logic             start_magref,
    output logic             start_causal,
    output logic             start_faulty,
    output logic [11:0]      start_length,
    output logic             started,
    output logic             holding
);

  localparam logic [11:0] STEP = 12'(LANES);
  localparam logic [11:0] OFFSET = 12'(3 * LANES);

  logic             current_valid;
  logic             pending;
  logic [LANES-1:0] turn;
  logic [4:0]       stripes;
  logic [10:0]      columns;
  logic [11:0]      spacing;
  logic             spaced;
  logic             loaded;
  logic             ready;
  logic             start_clk;

  // take the next descriptor once the current block has started
  assign head_pop = head_valid && !current_valid;

  // Start clock gate
  clock_gate u_start_gate (
      .clk(clk),
      .enable(head_pop),
      .test_enable(test_enable),
      .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_width <= head_word[30] ? 7'd0 : head_word[6:0];
    start_height <= head_word[30] ? 7'd0 : head_word[14:8];
    start_magref <= head_word[16];
    start_causal <= head_word[17];
    start_faulty <= head_word[31];
    start_length <= head_word[29:18];
  end

  // count stripe columns, one for bad geometry, ready before the earliest start
  always_ff @(posedge clk) begin
    if (head_pop) begin
      stripes <= head_word[14:10] + {4'b0, |head_word[9:8]};
    end
    if (start_width == 7'd0) begin
      columns <= 11'd1;
    end else begin
      columns <= start_width * stripes;
    end
  end

  // start the block in turn once loaded, enabled and spaced
  assign spaced = spacing[11];
  assign loaded = |(turn & block_loaded);
  assign ready = |(turn & start_ready);
  assign started = pending && enable && ready;
  assign start_valid = (pending && enable) ? turn : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      pending <= 1'b0;
      turn <= LANES'(1);
      spacing <= '1;
    end else begin
      if (head_pop) begin
        current_valid <= 1'b1;
      end else if (started) begin
        current_valid <= 1'b0;
      end
      if (started) begin
        pending <= 1'b0;
      end else if (current_valid && enable && spaced && loaded) begin
        pending <= 1'b1;
      end
      if (started) begin
        turn <= {turn[LANES-2:0], turn[LANES-1]};
      end
      // The spacing counter starts at P - 3 x LANES and falls by LANES a cycle.
      // Its sign opens the next start, which the pending register delays by one
      // cycle, so starts are at least floor(P / LANES) cycles apart.
      if (started) begin
        spacing <= {1'b0, columns} - OFFSET;
      end else if (!spaced) begin
        spacing <= spacing - STEP;
      end
    end
  end

  // a descriptor taken from the queue and not yet started
  assign holding = current_valid;

endmodule
