// Ring read port arbiter
module ring_arbiter (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       flush,

    input  logic       forward_request,
    input  logic [8:0] forward_address,
    output logic       forward_grant,
    output logic       forward_valid,

    input  logic       backward_request,
    input  logic [8:0] backward_address,
    output logic       backward_grant,
    output logic       backward_valid,

    output logic       read_enable,
    output logic [8:0] read_address
);

  logic       last_backward;
  logic [1:0] tag_valid;
  logic [1:0] tag_backward;

  // Alternate when both ask
  assign backward_grant = backward_request & (~forward_request | ~last_backward);
  assign forward_grant = forward_request & ~backward_grant;
  assign read_enable = forward_grant | backward_grant;
  assign read_address = backward_grant ? backward_address : forward_address;

  // Owner of the data two cycles later
  assign forward_valid = tag_valid[1] & ~tag_backward[1];
  assign backward_valid = tag_valid[1] & tag_backward[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_backward <= 1'b0;
      tag_valid <= 2'b00;
      tag_backward <= 2'b00;
    end else if (flush) begin
      tag_valid <= 2'b00;
    end else begin
      if (read_enable) begin
        last_backward <= backward_grant;
      end
      tag_valid <= {tag_valid[0], read_enable};
      tag_backward <= {tag_backward[0], backward_grant};
    end
  end

endmodule
