// Control and status on clk

module clk_registers #(
    parameter int LANES = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             control_valid,
    input  logic [6:0]       control_data,
    input  logic             error_desc_range,
    input  logic             error_bad_dest,
    input  logic             error_rotation,
    input  logic [LANES-1:0] error_plane_length,
    input  logic [LANES-1:0] error_segment_length,
    input  logic             error_bad_kind,
    input  logic             block_sent,
    input  logic             idle,
    output logic             enable,
    output logic [38:0]      snapshot
);

  logic [5:0]  status;
  logic [5:0]  raised;
  logic [5:0]  cleared;
  logic [15:0] blocks_low;
  logic [15:0] blocks_high;
  logic        low_full;
  logic        blocks_low_load;
  logic        blocks_low_clk;
  logic        blocks_high_load;
  logic        blocks_high_clk;

  // gather errors in STATUS order
  assign raised[0] = error_desc_range;
  assign raised[1] = error_bad_dest;
  assign raised[2] = error_rotation;
  assign raised[3] = |error_plane_length;
  assign raised[4] = |error_segment_length;
  assign raised[5] = error_bad_kind;
  assign cleared = control_valid ? control_data[6:1] : '0;

  // Enable stays 0 after reset until the control word has crossed again, so that
  // no block starts on a value that APB has since changed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      status <= '0;
    end else begin
      if (control_valid) begin
        enable <= control_data[0];
      end
      status <= (status & ~cleared) | raised;
    end
  end

  // Open both counter gates during reset. A reset that is already low when
  // simulation starts has no falling edge, so the counters take it at a clock edge.
  assign blocks_low_load = block_sent || !rst_n;
  assign blocks_high_load = (block_sent && low_full) || !rst_n;

  // Low half clock gate
  // The count is kept in halves, with the carry held as a flag beside the low half.
  clock_gate u_blocks_low_gate (
      .clk(clk),
      .enable(blocks_low_load),
      .test_enable(test_enable),
      .gated_clk(blocks_low_clk)
  );

  always_ff @(posedge blocks_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_low <= '0;
      low_full <= 1'b0;
    end else begin
      blocks_low <= blocks_low + 16'd1;
      low_full <= blocks_low == 16'hFFFE;
    end
  end

  // High half clock gate
  clock_gate u_blocks_high_gate (
      .clk(clk),
      .enable(blocks_high_load),
      .test_enable(test_enable),
      .gated_clk(blocks_high_clk)
  );

  always_ff @(posedge blocks_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_high <= '0;
    end else begin
      blocks_high <= blocks_high + 16'd1;
    end
  end

  assign snapshot = {idle, blocks_high, blocks_low, status};

endmodule
