// Segment loader
module segment_loader (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         beat_valid,
    input  logic [127:0] beat_data,
    input  logic [4:0]   beat_bytes,
    input  logic         beat_last,
    output logic         beat_pop,

    input  logic         slot_free,
    output logic         busy,

    input  logic         release_valid,
    input  logic [9:0]   release_words,

    output logic         write_enable,
    output logic [8:0]   write_address,
    output logic [31:0]  write_data,

    output logic         segment_done,
    output logic [8:0]   segment_start,
    output logic [11:0]  segment_length,
    output logic [9:0]   segment_words
);

  logic        loading;
  logic [8:0]  write_pointer;
  logic [9:0]  ring_used;
  logic [1:0]  word;
  logic [11:0] length;
  logic [9:0]  words;
  logic [8:0]  first_word;

  // Words of this beat, ceil(bytes / 4)
  logic [2:0] beat_words;
  logic       beat_start;
  logic       word_due;
  logic       ring_full;
  logic       segment_full;
  logic       beat_end;
  logic       write_now;

  assign beat_words = beat_bytes[4:2] + {2'b00, beat_bytes[1:0] != 2'b00};
  assign beat_start = beat_valid & (loading | slot_free);
  assign word_due = {1'b0, word} < beat_words;
  assign ring_full = ring_used[9];
  assign segment_full = words[9];
  assign beat_end = beat_start & (({1'b0, word} + 3'd1 >= beat_words) | ~word_due);
  assign write_now = beat_start & word_due & ~segment_full & ~ring_full;

  // Wait for ring space, but drop words past 2,048 bytes
  logic stall;

  assign stall = beat_start & word_due & ~segment_full & ring_full;
  assign beat_pop = beat_end & ~stall;
  assign segment_done = beat_pop & beat_last;
  assign busy = loading;

  // Received length, held above 2,048 once past it
  logic [12:0] length_sum;
  logic [11:0] length_next;

  assign length_sum = {1'b0, length} + {8'h00, beat_bytes};
  assign length_next = length_sum[12] ? 12'hFFF : length_sum[11:0];

  assign segment_start = loading ? first_word : write_pointer;
  assign segment_length = length_next;
  assign segment_words = words + {9'h000, write_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      write_pointer <= 9'd0;
      word <= 2'd0;
      length <= 12'd0;
      words <= 10'd0;
      first_word <= 9'd0;
    end else begin
      if (beat_start & ~loading) begin
        loading <= 1'b1;
        first_word <= write_pointer;
      end

      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
        words <= words + 10'd1;
      end

      if (beat_start & ~stall) begin
        word <= beat_end ? 2'd0 : word + 2'd1;
      end

      if (beat_pop) begin
        length <= length_next;
      end

      if (segment_done) begin
        loading <= 1'b0;
        length <= 12'd0;
        words <= 10'd0;
      end
    end
  end

  // Ring space in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_used <= 10'd0;
    end else begin
      ring_used <= ring_used + {9'h000, write_now} - (release_valid ? release_words : 10'd0);
    end
  end

  // Register the ring write at the loader, so the word lands one cycle after
  // write_now. A reader fetches no earlier than four cycles after segment_done
  // (slot record, dispatch, start, reader start), which leaves the last word
  // of a segment in the ring before its block can read it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_pointer;
    write_data <= beat_data[{word, 5'b00000} +: 32];
  end

endmodule
