// MagRef reader
module backward_reader (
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

    output logic        byte_valid,
    output logic [7:0]  byte_data,
    output logic        byte_short,
    input  logic        byte_take
);

  logic [8:0]  address;
  logic [9:0]  words_left;
  logic [11:0] remaining;
  logic [31:0] head_word;
  logic [31:0] next_word;
  logic [1:0]  count;
  logic [1:0]  in_flight;
  logic [1:0]  position;
  logic        previous_big;

  // Fetch from the last word down while the two-word buffer has room
  logic [9:0] total_words;
  logic [8:0] last_word;

  assign total_words = 10'(({1'b0, length} + 13'd3) >> 2);
  assign last_word = segment_start + total_words[8:0] - 9'd1;
  assign read_request = enable & (words_left != 10'd0) & ({1'b0, count} + {1'b0, in_flight} < 3'd2);
  assign read_address = address;

  // One byte a take from the highest address down, zero past the start
  logic       past_start;
  logic [7:0] current;

  assign past_start = remaining == 12'd0;
  assign current = head_word[{position, 3'b000} +: 8];

  // Low bits 0x7F after a byte above 0x8F give only seven bits
  assign byte_valid = past_start | (count != 2'd0);
  assign byte_short = ~past_start & previous_big & (current[6:0] == 7'h7F);
  assign byte_data = past_start ? 8'h00 : (byte_short ? {1'b0, current[6:0]} : current);

  logic head_used;

  assign head_used = byte_take & ~past_start & ((position == 2'd0) | (remaining == 12'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 10'd0;
      remaining <= 12'd0;
      count <= 2'd0;
      in_flight <= 2'd0;
      position <= 2'd0;
      previous_big <= 1'b1;
    end else if (start) begin
      words_left <= total_words;
      remaining <= length;
      count <= 2'd0;
      in_flight <= 2'd0;
      position <= length[1:0] - 2'd1;
      previous_big <= 1'b1;
    end else begin
      if (read_grant) begin
        words_left <= words_left - 10'd1;
      end
      in_flight <= in_flight + {1'b0, read_grant} - {1'b0, read_valid};
      count <= count + {1'b0, read_valid} - {1'b0, head_used};
      if (byte_take & ~past_start) begin
        remaining <= remaining - 12'd1;
        position <= position - 2'd1;
        previous_big <= current > 8'h8F;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address <= last_word;
    end else if (read_grant) begin
      address <= address - 9'd1;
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
