// Decoder lane
module lane #(
    parameter int INPUT_STAGES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Beats from the input interface
    input  logic         beat_valid,
    input  logic         beat_kind,
    input  logic [127:0] beat_data,
    input  logic [4:0]   beat_bytes,
    input  logic         beat_last,

    // Block start from dispatch
    input  logic         start_valid,
    input  logic [6:0]   start_width,
    input  logic [6:0]   start_height,
    input  logic         start_magref,
    input  logic         start_causal,
    input  logic         start_faulty,
    input  logic [11:0]  start_length,

    input  logic         word_ready,

    output logic         beat_room,
    output logic         lane_ready,
    output logic         block_loaded,
    output logic         start_ready,

    // Completion words
    output logic         word_valid,
    output logic [31:0]  word_data,
    output logic         word_last,

    output logic         error_plane_length,
    output logic         error_segment_length,
    output logic         holding
);

  // Lane clock gate
  // The FIFO write sides (behind their entry gates), the ready bit and the start
  // capture stay on clk, which also runs this gate's enable register.
  logic gated_clk;
  logic gate_enable;

  clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  // Beat FIFOs
  logic         plane_push;
  logic [3:0]   plane_free;
  logic         plane_pop;
  logic         plane_head_valid;
  logic [128:0] plane_head;
  logic         segment_push;
  logic [3:0]   segment_free;
  logic         segment_pop;
  logic         segment_head_valid;
  logic [133:0] segment_head;

  // Take no transfer in reset or in the cycle it ends
  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  assign beat_room = live & (beat_kind ? (segment_free != 4'd0) : (plane_free != 4'd0));
  assign plane_push = beat_valid & ~beat_kind & beat_room;
  assign segment_push = beat_valid & beat_kind & beat_room;

  lane_fifo #(
      .WIDTH(129),
      .DEPTH(8)
  ) u_plane_fifo (
      .write_clk(clk),
      .read_clk(gated_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .push(plane_push),
      .push_data({beat_last, beat_data}),
      .free(plane_free),
      .pop(plane_pop),
      .head_valid(plane_head_valid),
      .head_data(plane_head)
  );

  lane_fifo #(
      .WIDTH(134),
      .DEPTH(8)
  ) u_segment_fifo (
      .write_clk(clk),
      .read_clk(gated_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .push(segment_push),
      .push_data({beat_last, beat_bytes, beat_data}),
      .free(segment_free),
      .pop(segment_pop),
      .head_valid(segment_head_valid),
      .head_data(segment_head)
  );

  // Ready bit. Each cycle of the last INPUT_STAGES + 1 in which it was high may have sent a
  // beat that has not arrived yet, so each FIFO must keep four places beyond those.
  logic [INPUT_STAGES-1:0] ready_history;
  logic [3:0]              in_flight;
  logic [4:0]              plane_margin;
  logic [4:0]              segment_margin;

  always_comb begin
    in_flight = {3'b000, lane_ready};
    for (int i = 0; i < INPUT_STAGES; i++) begin
      in_flight = in_flight + {3'b000, ready_history[i]};
    end
  end

  assign plane_margin = {1'b0, plane_free} - {1'b0, in_flight};
  assign segment_margin = {1'b0, segment_free} - {1'b0, in_flight};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      lane_ready <= ~plane_margin[4] & (plane_margin >= 5'd4) & ~segment_margin[4] & (segment_margin >= 5'd4);
      ready_history <= {ready_history[INPUT_STAGES-2:0], lane_ready};
    end
  end

  // Start capture
  logic        start_take;
  logic        start_pending;
  logic [6:0]  block_width;
  logic [6:0]  block_height;
  logic        block_magref;
  logic        block_causal;
  logic        block_descriptor_fault;
  logic [11:0] block_length;
  logic        decoder_busy;
  logic        block_clk;

  assign start_take = start_valid & start_ready;
  assign start_ready = live & ~decoder_busy & ~start_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start_take;
    end
  end

  // Block descriptor clock gate
  clock_gate u_block_gate (
      .clk(clk),
      .enable(start_take),
      .test_enable(scan_en),
      .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_width <= start_width;
    block_height <= start_height;
    block_magref <= start_magref;
    block_causal <= start_causal;
    block_descriptor_fault <= start_faulty;
    block_length <= start_length;
  end

  // Slot records, one per plane half
  logic        plane_half;
  logic        plane_loader_busy;
  logic        plane_done;
  logic [5:0]  plane_done_beats;
  logic        segment_slot;
  logic        segment_loader_busy;
  logic        segment_done;
  logic [8:0]  segment_done_start;
  logic [11:0] segment_done_length;
  logic [9:0]  segment_done_words;

  logic [1:0]  plane_full;
  logic [1:0]  segment_full;
  logic [5:0]  plane_beats [2];
  logic [8:0]  segment_start [2];
  logic [11:0] segment_length [2];
  logic [9:0]  segment_words [2];
  logic        next_slot;
  logic        current_slot;
  logic        decoding;
  logic        busy_previous;
  logic        release_slot;

  assign release_slot = busy_previous & ~decoder_busy;
  assign block_loaded = plane_full[next_slot] & segment_full[next_slot] & ~start_pending;

  // Check the data against the descriptor at the start
  logic [5:0] plane_beats_expected;
  logic       plane_error;
  logic       segment_error;
  logic       block_faulty;
  logic       normal_start;

  assign plane_beats_expected = 6'((block_height + 7'd1) >> 1);
  assign plane_error = ~block_descriptor_fault & (plane_beats[next_slot] != plane_beats_expected);
  assign segment_error = ~block_descriptor_fault & (segment_length[next_slot] != block_length);
  assign block_faulty = block_descriptor_fault | plane_error | segment_error;
  assign normal_start = start_pending & ~block_faulty;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_full <= 2'b00;
      segment_full <= 2'b00;
      segment_slot <= 1'b0;
      next_slot <= 1'b0;
      current_slot <= 1'b0;
      decoding <= 1'b0;
      busy_previous <= 1'b0;
      error_plane_length <= 1'b0;
      error_segment_length <= 1'b0;
    end else begin
      busy_previous <= decoder_busy;
      error_plane_length <= start_pending & plane_error;
      error_segment_length <= start_pending & segment_error;

      if (release_slot) begin
        plane_full[current_slot] <= 1'b0;
        segment_full[current_slot] <= 1'b0;
        decoding <= 1'b0;
      end

      if (plane_done) begin
        plane_full[plane_half] <= 1'b1;
      end

      if (segment_done) begin
        segment_full[segment_slot] <= 1'b1;
        segment_slot <= ~segment_slot;
      end

      if (start_pending) begin
        current_slot <= next_slot;
        next_slot <= ~next_slot;
        decoding <= ~block_faulty;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (plane_done) begin
      plane_beats[plane_half] <= plane_done_beats;
    end
  end

  // Segment record clock gates
  for (genvar slot = 0; slot < 2; slot++) begin : g_segment_record
    logic        segment_record_load;
    logic        segment_record_clk;
    logic [8:0]  start;
    logic [11:0] length;
    logic [9:0]  words;

    assign segment_record_load = segment_done && segment_slot == 1'(slot);

    clock_gate u_segment_record_gate (
        .clk(gated_clk),
        .enable(segment_record_load),
        .test_enable(scan_en),
        .gated_clk(segment_record_clk)
    );

    always_ff @(posedge segment_record_clk) begin
      start <= segment_done_start;
      length <= segment_done_length;
      words <= segment_done_words;
    end

    assign segment_start[slot] = start;
    assign segment_length[slot] = length;
    assign segment_words[slot] = words;
  end

  // Plane memory
  logic       plane_write_enable;
  logic [9:0] plane_write_address;
  logic [7:0] plane_write_data;
  logic       plane_read_enable;
  logic [9:0] plane_read_address;
  logic [7:0] plane_read_data;

  plane_loader u_plane_loader (
      .clk(gated_clk),
      .rst_n(rst_n),
      .beat_valid(plane_head_valid),
      .beat_data(plane_head[127:0]),
      .beat_last(plane_head[128]),
      .beat_pop(plane_pop),
      .half_free(~plane_full[plane_half]),
      .half(plane_half),
      .busy(plane_loader_busy),
      .write_enable(plane_write_enable),
      .write_address(plane_write_address),
      .write_data(plane_write_data),
      .plane_done(plane_done),
      .plane_beats(plane_done_beats)
  );

  sram_plane u_plane_memory (
      .clk(gated_clk),
      .write_enable(plane_write_enable),
      .write_address(plane_write_address),
      .write_data(plane_write_data),
      .read_enable(plane_read_enable),
      .read_address(plane_read_address),
      .read_data(plane_read_data)
  );

  // Segment ring
  logic        ring_write_enable;
  logic [8:0]  ring_write_address;
  logic [31:0] ring_write_data;
  logic        ring_read_enable;
  logic [8:0]  ring_read_address;
  logic [31:0] ring_read_data;

  segment_loader u_segment_loader (
      .clk(gated_clk),
      .rst_n(rst_n),
      .beat_valid(segment_head_valid),
      .beat_data(segment_head[127:0]),
      .beat_bytes(segment_head[132:128]),
      .beat_last(segment_head[133]),
      .beat_pop(segment_pop),
      .slot_free(~segment_full[segment_slot]),
      .busy(segment_loader_busy),
      .release_valid(release_slot),
      .release_words(segment_words[current_slot]),
      .write_enable(ring_write_enable),
      .write_address(ring_write_address),
      .write_data(ring_write_data),
      .segment_done(segment_done),
      .segment_start(segment_done_start),
      .segment_length(segment_done_length),
      .segment_words(segment_done_words)
  );

  sram_ring u_ring_memory (
      .clk(gated_clk),
      .write_enable(ring_write_enable),
      .write_address(ring_write_address),
      .write_data(ring_write_data),
      .read_enable(ring_read_enable),
      .read_address(ring_read_address),
      .read_data(ring_read_data)
  );

  // Ring readers on port 1
  logic        forward_request;
  logic [8:0]  forward_address;
  logic        forward_grant;
  logic        forward_valid;
  logic        backward_request;
  logic [8:0]  backward_address;
  logic        backward_grant;
  logic        backward_valid;

  ring_arbiter u_ring_arbiter (
      .clk(gated_clk),
      .rst_n(rst_n),
      .flush(start_pending),
      .forward_request(forward_request),
      .forward_address(forward_address),
      .forward_grant(forward_grant),
      .forward_valid(forward_valid),
      .backward_request(backward_request),
      .backward_address(backward_address),
      .backward_grant(backward_grant),
      .backward_valid(backward_valid),
      .read_enable(ring_read_enable),
      .read_address(ring_read_address)
  );

  logic        chunk_valid;
  logic [15:0] chunk_data;
  logic [4:0]  chunk_length;
  logic        chunk_take;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_short;
  logic        byte_take;

  forward_reader u_forward_reader (
      .clk(gated_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .start(start_pending),
      .enable(decoding),
      .segment_start(segment_start[next_slot]),
      .length(block_length),
      .read_request(forward_request),
      .read_address(forward_address),
      .read_grant(forward_grant),
      .read_valid(forward_valid),
      .read_data(ring_read_data),
      .chunk_valid(chunk_valid),
      .chunk_data(chunk_data),
      .chunk_length(chunk_length),
      .chunk_take(chunk_take)
  );

  backward_reader u_backward_reader (
      .clk(gated_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .start(start_pending),
      .enable(decoding & block_magref),
      .segment_start(segment_start[next_slot]),
      .length(block_length),
      .read_request(backward_request),
      .read_address(backward_address),
      .read_grant(backward_grant),
      .read_valid(backward_valid),
      .read_data(ring_read_data),
      .byte_valid(byte_valid),
      .byte_data(byte_data),
      .byte_short(byte_short),
      .byte_take(byte_take)
  );

  // Column pairs from the plane
  logic       pair_valid;
  logic [9:0] pair_data;
  logic       next_pair_valid;
  logic [4:0] next_pair_even;
  logic       pair_pop;
  logic [4:0] last_pair;
  logic [3:0] last_stripe;

  assign last_pair = 5'((block_width[5:0] - 6'd1) >> 1);
  assign last_stripe = 4'((block_height[5:0] - 6'd1) >> 2);

  plane_reader u_plane_reader (
      .clk(gated_clk),
      .rst_n(rst_n),
      .start(normal_start),
      .half(next_slot),
      .last_pair(last_pair),
      .last_stripe(last_stripe),
      .read_enable(plane_read_enable),
      .read_address(plane_read_address),
      .read_data(plane_read_data),
      .pair_valid(pair_valid),
      .pair_data(pair_data),
      .next_pair_valid(next_pair_valid),
      .next_pair_even(next_pair_even),
      .pair_pop(pair_pop)
  );

  // Column decoder
  logic        queue_room;
  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_pad;
  logic        entry_last;

  column_decoder u_column_decoder (
      .clk(gated_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .start(start_pending),
      .width(block_width),
      .height(block_height),
      .magref(block_magref),
      .causal(block_causal),
      .faulty(block_faulty),
      .busy(decoder_busy),
      .pair_valid(pair_valid),
      .pair_data(pair_data),
      .next_pair_valid(next_pair_valid),
      .next_pair_even(next_pair_even),
      .pair_pop(pair_pop),
      .chunk_valid(chunk_valid),
      .chunk_data(chunk_data),
      .chunk_length(chunk_length),
      .chunk_take(chunk_take),
      .byte_valid(byte_valid),
      .byte_data(byte_data),
      .byte_short(byte_short),
      .byte_take(byte_take),
      .queue_room(queue_room),
      .entry_valid(entry_valid),
      .entry_data(entry_data),
      .entry_pad(entry_pad),
      .entry_last(entry_last)
  );

  // Completion words. An entry marked pad is followed by a zero word.
  logic [2:0]  word_free;
  logic        word_pop;
  logic        word_head_valid;
  logic [33:0] word_head;
  logic        pad_phase;
  logic        word_second;

  lane_fifo #(
      .WIDTH(34),
      .DEPTH(4)
  ) u_word_queue (
      .write_clk(gated_clk),
      .read_clk(gated_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .push(entry_valid),
      .push_data({entry_last, entry_pad, entry_data}),
      .free(word_free),
      .pop(word_pop),
      .head_valid(word_head_valid),
      .head_data(word_head)
  );

  assign queue_room = word_free >= 3'd2;
  assign word_second = pad_phase | ~word_head[32];
  assign word_valid = word_head_valid;
  assign word_data = pad_phase ? 32'h0000_0000 : word_head[31:0];
  assign word_last = word_head_valid & word_head[33] & word_second;
  assign word_pop = word_valid & word_ready & word_second;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_phase <= 1'b0;
    end else if (word_valid & word_ready & word_head[32]) begin
      pad_phase <= ~pad_phase;
    end
  end

  // Enable the clock while anything can move, from the cycle a beat or a start arrives
  logic plane_waiting;
  logic segment_waiting;

  assign plane_waiting = plane_head_valid & ~plane_full[plane_half];
  assign segment_waiting = segment_head_valid & ~segment_full[segment_slot];

  // Open the gate during reset. A reset that is already low when simulation
  // starts has no falling edge, so the gated registers take it at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= beat_valid | start_take | start_pending | plane_loader_busy | plane_waiting
                   | segment_loader_busy | segment_waiting | decoder_busy | busy_previous | word_head_valid;
    end
  end

  // The gate enable covers every beat or word on the move and a block being
  // decoded. A beat that waits behind a loaded half, and a loaded half itself,
  // show only in the slot records. The ring write register is named as well,
  // so a word still to land counts whatever the gate does.
  assign holding = gate_enable | ring_write_enable | (|plane_full) | (|segment_full);

endmodule
