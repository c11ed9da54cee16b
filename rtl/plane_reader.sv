// Plane reader
module plane_reader (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       start,
    input  logic       half,
    input  logic [4:0] last_pair,
    input  logic [3:0] last_stripe,

    output logic       read_enable,
    output logic [9:0] read_address,
    input  logic [7:0] read_data,

    output logic       pair_valid,
    output logic [9:0] pair_data,
    output logic       next_pair_valid,
    output logic [4:0] next_pair_even,
    input  logic       pair_pop
);

  // Pair queue, head at entry 0
  logic [9:0] entries [4];
  logic [2:0] count;
  logic [1:0] in_flight;
  logic       push;
  logic [9:0] push_data;

  assign pair_valid = count != 3'd0;
  assign pair_data = entries[0];
  assign next_pair_valid = count >= 3'd2;
  assign next_pair_even = {entries[1][8], entries[1][3:0]};

  // Issue a pair (its own byte, then the byte of the stripe below)
  logic       active;
  logic       below_phase;
  logic       half_reg;
  logic [3:0] stripe;
  logic [4:0] pair;
  logic       has_below;
  logic       issue_pair;
  logic       advance;

  assign has_below = stripe != last_stripe;
  assign issue_pair = active & ~below_phase & ({1'b0, count} + {2'b00, in_flight} < 4'd4);
  assign advance = below_phase | (issue_pair & ~has_below);
  assign read_enable = issue_pair | below_phase;
  assign read_address = {half_reg, below_phase ? stripe + 4'd1 : stripe, pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      below_phase <= 1'b0;
      stripe <= 4'd0;
      pair <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      below_phase <= 1'b0;
      stripe <= 4'd0;
      pair <= 5'd0;
    end else begin
      below_phase <= issue_pair & has_below;
      if (advance) begin
        if (pair == last_pair) begin
          pair <= 5'd0;
          stripe <= stripe + 4'd1;
          if (stripe == last_stripe) begin
            active <= 1'b0;
          end
        end else begin
          pair <= pair + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      half_reg <= half;
    end
  end

  // Returning bytes, two cycles after their address
  logic [1:0] tag_valid;
  logic [1:0] tag_below;
  logic [1:0] tag_alone;
  logic [7:0] current_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
      tag_below <= 2'b00;
      tag_alone <= 2'b00;
    end else if (start) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], read_enable};
      tag_below <= {tag_below[0], below_phase};
      tag_alone <= {tag_alone[0], issue_pair & ~has_below};
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[1] & ~tag_below[1]) begin
      current_byte <= read_data;
    end
  end

  assign push = tag_valid[1] & (tag_below[1] | tag_alone[1]);
  assign push_data = tag_below[1] ? {read_data[4], read_data[0], current_byte} : {2'b00, read_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else if (start) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, issue_pair} - {1'b0, push};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (start) begin
      count <= 3'd0;
    end else begin
      count <= count + {2'b00, push} - {2'b00, pair_pop};
    end
  end

  // Shift on pop, write behind the last entry
  logic [2:0] write_slot;

  assign write_slot = count - {2'b00, pair_pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push & (write_slot == 3'(i))) begin
        entries[i] <= push_data;
      end else if (pair_pop & (i < 3)) begin
        entries[i] <= entries[(i + 1) % 4];
      end
    end
  end

endmodule
