// SigProp reader
module forward_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        start,
    input  logic        enable,
    input  logic [8:0]  segment_start,
    input  logic [11:0] length,

    output logic        read_request,
    output logic [8:0]  read_address,
    input  logic        read_grant,
    input  logic        read_valid,
    input  logic [31:0] read_data,

    output logic        chunk_valid,
    output logic [15:0] chunk_data,
    output logic [4:0]  chunk_length,
    input  logic        chunk_take
);

  logic [8:0]  address;
  logic [9:0]  words_left;
  logic [11:0] remaining;
  logic [31:0] head_word;
  logic [31:0] next_word;
  logic [1:0]  count;
  logic [1:0]  in_flight;
  logic        upper_half;
  logic        after_ff;

  // Fetch while the two-word buffer has room
  assign read_request = enable & (words_left != 10'd0) & ({1'b0, count} + {1'b0, in_flight} < 3'd2);
  assign read_address = address;

  // Two bytes a chunk, zero past the segment end
  logic       past_end;
  logic       last_byte;
  logic [7:0] byte_0;
  logic [7:0] byte_1;
  logic       byte_0_ff;
  logic [7:0] bits_0;
  logic [7:0] bits_1;

  assign past_end = remaining == 12'd0;
  assign last_byte = remaining == 12'd1;
  assign byte_0 = past_end ? 8'h00 : head_word[{upper_half, 4'h0} +: 8];
  assign byte_1 = (past_end | last_byte) ? 8'h00 : head_word[{upper_half, 4'h8} +: 8];
  assign byte_0_ff = byte_0 == 8'hFF;

  // After a byte of 0xFF the next byte gives its seven low bits
  assign bits_0 = after_ff ? {1'b0, byte_0[6:0]} : byte_0;
  assign bits_1 = byte_0_ff ? {1'b0, byte_1[6:0]} : byte_1;

  assign chunk_valid = past_end | (count != 2'd0);
  assign chunk_data = after_ff ? {1'b0, bits_1, bits_0[6:0]} : {bits_1, bits_0};
  assign chunk_length = 5'd16 - {4'h0, after_ff} - {4'h0, byte_0_ff};

  logic head_used;

  assign head_used = chunk_take & ~past_end & upper_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 10'd0;
      remaining <= 12'd0;
      count <= 2'd0;
      in_flight <= 2'd0;
      upper_half <= 1'b0;
      after_ff <= 1'b0;
    end else if (start) begin
      words_left <= 10'(({1'b0, length} + 13'd3) >> 2);
      remaining <= length;
      count <= 2'd0;
      in_flight <= 2'd0;
      upper_half <= 1'b0;
      after_ff <= 1'b0;
    end else begin
      if (read_grant) begin
        words_left <= words_left - 10'd1;
      end
      in_flight <= in_flight + {1'b0, read_grant} - {1'b0, read_valid};
      count <= count + {1'b0, read_valid} - {1'b0, head_used};
      if (chunk_take & ~past_end) begin
        remaining <= last_byte ? 12'd0 : remaining - 12'd2;
        upper_half <= ~upper_half;
        after_ff <= byte_1 == 8'hFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address <= segment_start;
    end else if (read_grant) begin
      address <= address + 9'd1;
    end
  end

  // Two-word buffer, head first
  logic head_fill;
  logic head_load;
  logic head_word_clk;
  logic next_word_clk;

  assign head_fill = read_valid & ((count == 2'd0) | ((count == 2'd1) & head_used));
  assign head_load = head_fill | head_used;

  // Head word clock gate
  clock_gate u_head_word_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(test_enable),
      .gated_clk(head_word_clk)
  );

  always_ff @(posedge head_word_clk) begin
    head_word <= head_fill ? read_data : next_word;
  end

  // Next word clock gate
  clock_gate u_next_word_gate (
      .clk(clk),
      .enable(read_valid),
      .test_enable(test_enable),
      .gated_clk(next_word_clk)
  );

  always_ff @(posedge next_word_clk) begin
    next_word <= read_data;
  end

endmodule
