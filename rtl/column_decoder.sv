// Column decoder
module column_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        start,
    input  logic [6:0]  width,
    input  logic [6:0]  height,
    input  logic        magref,
    input  logic        causal,
    input  logic        faulty,
    output logic        busy,

    input  logic        pair_valid,
    input  logic [9:0]  pair_data,
    input  logic        next_pair_valid,
    input  logic [4:0]  next_pair_even,
    output logic        pair_pop,

    input  logic        chunk_valid,
    input  logic [15:0] chunk_data,
    input  logic [4:0]  chunk_length,
    output logic        chunk_take,

    input  logic        byte_valid,
    input  logic [7:0]  byte_data,
    input  logic        byte_short,
    output logic        byte_take,

    input  logic        queue_room,
    output logic        entry_valid,
    output logic [31:0] entry_data,
    output logic        entry_pad,
    output logic        entry_last
);

  // Block geometry
  logic [5:0] last_column;
  logic [5:0] last_row;
  logic [3:0] last_stripe;
  logic [3:0] last_rows_mask;
  logic       legal_geometry;
  logic       narrow;
  logic       stripe_pad;

  assign last_column = width[5:0] - 6'd1;
  assign last_row = height[5:0] - 6'd1;
  assign last_stripe = last_row[5:2];
  assign last_rows_mask = {last_row[1:0] == 2'd3, last_row[1], last_row[1:0] != 2'd0, 1'b1};
  assign legal_geometry = (width != 7'd0) & (width <= 7'd64) & (height != 7'd0) & (height <= 7'd64);
  assign narrow = last_column[5:1] == 5'd0;
  assign stripe_pad = ~last_column[2];

  // Scan position of the precompute stage
  logic       scan_active;
  logic       fault_active;
  logic       fault_single;
  logic [5:0] scan_column;
  logic [3:0] scan_stripe;
  logic       scan_first;
  logic       scan_stripe_end;
  logic       scan_last_stripe;
  logic       scan_odd;

  assign scan_first = scan_column == 6'd0;
  assign scan_stripe_end = scan_column == last_column;
  assign scan_last_stripe = scan_stripe == last_stripe;
  assign scan_odd = scan_column[0];

  // Pipeline handshake
  logic d_valid;
  logic d_group_end;
  logic d_ok;
  logic d_fire;
  logic d_free;
  logic p_ready;
  logic p_fire;
  logic s_valid;
  logic window_ok;
  logic queue_ok;
  logic line_hazard;
  logic magref_ok;

  // Column records of the current pair
  logic [3:0] cur_raw;
  logic       cur_below_raw;
  logic [3:0] right_raw;
  logic       right_below_raw;

  assign cur_raw = scan_odd ? pair_data[7:4] : pair_data[3:0];
  assign cur_below_raw = scan_odd ? pair_data[9] : pair_data[8];
  assign right_raw = scan_odd ? next_pair_even[3:0] : pair_data[7:4];
  assign right_below_raw = scan_odd ? next_pair_even[4] : pair_data[9];

  // Masks of rows and neighbors outside the block
  logic [3:0] row_mask;
  logic       below_ok;
  logic       upper_ok;

  assign row_mask = scan_last_stripe ? last_rows_mask : 4'hF;
  assign below_ok = ~scan_last_stripe & ~causal;
  assign upper_ok = scan_stripe != 4'd0;

  // Neighborhood registers of the precompute stage
  logic [3:0]  left_cs;
  logic        left_below;
  logic        upper_left;
  logic        upper_current;
  logic [63:0] line;

  logic [3:0] cs_current;
  logic [3:0] cs_right;
  logic [3:0] cs_left;
  logic       below_left;
  logic       below_current;
  logic       below_right;
  logic       up_left;
  logic       up_current;
  logic       up_right;
  logic       up_right_raw;
  logic       up_current_raw;
  logic [5:0] next_column;

  // Row above, with the pending write bypassed
  logic       line_pending;
  logic [5:0] line_pending_column;
  logic       line_pending_value;

  assign next_column = scan_column + 6'd1;
  assign up_right_raw = (line_pending & (line_pending_column == next_column)) ? line_pending_value : line[next_column];
  assign up_current_raw = scan_first ? ((line_pending & (line_pending_column == 6'd0)) ? line_pending_value : line[0]) : upper_current;

  assign cs_current = cur_raw & row_mask;
  assign cs_right = scan_stripe_end ? 4'h0 : right_raw & row_mask;
  assign cs_left = scan_first ? 4'h0 : left_cs;
  assign below_current = cur_below_raw & below_ok;
  assign below_right = right_below_raw & below_ok & ~scan_stripe_end;
  assign below_left = left_below & ~scan_first;
  assign up_left = upper_left & upper_ok & ~scan_first;
  assign up_current = up_current_raw & upper_ok;
  assign up_right = up_right_raw & upper_ok & ~scan_stripe_end;

  // Neighbor terms outside the chain
  logic [3:0] p_external;
  logic [3:0] p_base;

  assign p_external[0] = up_left | up_current | up_right | cs_left[0] | cs_left[1] | cs_right[0] | cs_right[1] | cs_current[1];
  assign p_external[1] = (|cs_left[2:0]) | cs_current[0] | cs_current[2] | (|cs_right[2:0]);
  assign p_external[2] = (|cs_left[3:1]) | cs_current[1] | cs_current[3] | (|cs_right[3:1]);
  assign p_external[3] = (|cs_left[3:2]) | cs_current[2] | (|cs_right[3:2]) | below_left | below_current | below_right;
  assign p_base = ~cs_current & row_mask;

  // MagRef window
  logic [15:0] mag_window;
  logic [4:0]  mag_count;
  logic [15:0] mag_inserted;
  logic [4:0]  mag_count_inserted;
  logic [2:0]  mag_used;
  logic [1:0]  mag_position_1;
  logic [1:0]  mag_position_2;
  logic [3:0]  p_magref_bits;

  assign byte_take = scan_active & magref & byte_valid & (mag_count <= 5'd8);
  assign mag_inserted = mag_window | ({8'h00, byte_take ? byte_data : 8'h00} << mag_count);
  assign mag_count_inserted = mag_count + (byte_take ? (byte_short ? 5'd7 : 5'd8) : 5'd0);
  assign mag_used = magref ? {2'b00, cs_current[0]} + {2'b00, cs_current[1]} + {2'b00, cs_current[2]} + {2'b00, cs_current[3]} : 3'd0;
  assign mag_position_1 = {1'b0, cs_current[0]} + {1'b0, cs_current[1]};
  assign mag_position_2 = mag_position_1 + {1'b0, cs_current[2]};
  assign p_magref_bits[0] = magref & cs_current[0] & mag_window[0];
  assign p_magref_bits[1] = magref & cs_current[1] & mag_window[{3'b000, cs_current[0]}];
  assign p_magref_bits[2] = magref & cs_current[2] & mag_window[{2'b00, mag_position_1}];
  assign p_magref_bits[3] = magref & cs_current[3] & mag_window[{2'b00, mag_position_2}];
  assign magref_ok = ~magref | (mag_count >= 5'd4);

  // Precompute stage handshake
  assign line_hazard = scan_first & upper_ok & d_valid & narrow;
  assign p_ready = scan_active & pair_valid & (scan_stripe_end | ~scan_odd | next_pair_valid) & magref_ok & ~line_hazard;
  assign p_fire = p_ready & d_free;
  assign pair_pop = p_fire & (scan_odd | scan_stripe_end);

  // Decode stage registers
  logic [3:0] d_candidate;
  logic [3:1] d_base;
  logic       d_cs_bottom;
  logic [3:0] d_magref_bits;
  logic       d_stripe_end;
  logic       d_block_end;
  logic       d_pad;
  logic [1:0] d_slot;
  logic [5:0] d_column;

  // SigProp window and loop state
  logic [39:0] window;
  logic [5:0]  window_count;
  logic [3:0]  group_count;
  logic [3:0]  left_new;

  // Chunk insertion
  logic [39:0] window_inserted;
  logic [5:0]  count_inserted;

  assign chunk_take = (scan_active | d_valid) & chunk_valid & (window_count <= 6'd24);
  assign window_inserted = window | ({24'h000000, chunk_take ? chunk_data : 16'h0000} << window_count);
  assign count_inserted = window_count + (chunk_take ? {1'b0, chunk_length} : 6'd0);

  // A group's last column also takes the group's sign bits, so it needs up to 20 bits
  logic count_over_19;
  logic count_over_3;

  assign count_over_19 = window_count[5] | (window_count[4] & (window_count[3] | window_count[2]));
  assign count_over_3 = window_count[5:2] != 4'd0;
  assign window_ok = d_group_end ? count_over_19 : count_over_3;
  assign queue_ok = queue_room;
  assign d_ok = window_ok & (~d_group_end | queue_ok);
  assign d_fire = d_valid & d_ok;
  assign d_free = ~d_valid | d_ok;

  // Significance chain
  logic [3:0] candidate;
  logic [3:0] newly;
  logic [3:0] bits;
  logic       bit_at_1;
  logic       bit_at_2;
  logic       bit_at_2_next;
  logic       bit_at_3;

  assign bits = window[3:0];

  assign candidate[0] = d_candidate[0];
  assign newly[0] = candidate[0] & bits[0];

  assign candidate[1] = d_candidate[1] | (d_base[1] & newly[0]);
  assign bit_at_1 = candidate[0] ? bits[1] : bits[0];
  assign newly[1] = candidate[1] & bit_at_1;

  assign candidate[2] = d_candidate[2] | (d_base[2] & newly[1]);
  assign bit_at_2 = candidate[1] ? (candidate[0] ? bits[2] : bits[1]) : (candidate[0] ? bits[1] : bits[0]);
  assign bit_at_2_next = candidate[1] ? (candidate[0] ? bits[3] : bits[2]) : (candidate[0] ? bits[2] : bits[1]);
  assign newly[2] = candidate[2] & bit_at_2;

  assign candidate[3] = d_candidate[3] | (d_base[3] & newly[2]);
  assign bit_at_3 = candidate[2] ? bit_at_2_next : bit_at_2;
  assign newly[3] = candidate[3] & bit_at_3;

  // Bits taken per sample (its SigProp bit, and at a group end its sign bit)
  logic [3:0]  sign_taken;
  logic [1:0]  step [4];

  assign sign_taken = newly & {4{d_group_end}};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      step[r] = {1'b0, candidate[r]} + {1'b0, sign_taken[r]};
    end
  end

  // Total taken, one-hot, built up sample by sample
  logic [8:0] taken [5];

  always_comb begin
    taken[0] = 9'h001;
    for (int r = 0; r < 4; r++) begin
      case (step[r])
        2'd1: taken[r+1] = {taken[r][7:0], 1'b0};
        2'd2: taken[r+1] = {taken[r][6:0], 2'b00};
        default: taken[r+1] = taken[r];
      endcase
    end
  end

  // Realign by a one-hot select of precomputed shifts
  logic [3:0]  early_signs;
  logic [39:0] skipped;
  logic [39:0] realigned;

  assign early_signs = d_group_end ? group_count : 4'd0;
  assign skipped = window_inserted >> early_signs;

  always_comb begin
    realigned = '0;
    for (int t = 0; t < 9; t++) begin
      realigned = realigned | ({40{taken[4][t]}} & (skipped >> t));
    end
  end

  // Count candidates, selected the same way
  logic [5:0] count_skipped;
  logic [5:0] count_fired;
  logic [3:0] group_next;

  assign count_skipped = count_inserted - {2'b00, early_signs};

  always_comb begin
    count_fired = '0;
    for (int t = 0; t < 9; t++) begin
      count_fired = count_fired | ({6{taken[4][t]}} & (count_skipped - 6'(t)));
    end
  end

  // Count new samples one-hot as well
  logic [4:0] new_taken [5];

  always_comb begin
    new_taken[0] = 5'h01;
    for (int r = 0; r < 4; r++) begin
      new_taken[r+1] = newly[r] ? {new_taken[r][3:0], 1'b0} : new_taken[r];
    end
    group_next = '0;
    for (int t = 0; t < 5; t++) begin
      group_next = group_next | ({4{new_taken[4][t]}} & (group_count + 4'(t)));
    end
  end

  // Fold the left column's new bits into the next column's candidate terms at load,
  // so that the chain starts at a register
  logic [3:0] left_next;
  logic [3:0] left_seen;
  logic [3:0] left_term;
  logic [3:0] p_candidate;

  assign left_next = d_stripe_end ? 4'h0 : newly;
  assign left_seen = d_fire ? left_next : left_new;
  assign left_term[0] = left_seen[0] | left_seen[1];
  assign left_term[1] = left_seen[0] | left_seen[1] | left_seen[2];
  assign left_term[2] = left_seen[1] | left_seen[2] | left_seen[3];
  assign left_term[3] = left_seen[2] | left_seen[3];
  assign p_candidate = (p_base & p_external) | (p_base & left_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 6'd0;
      group_count <= 4'd0;
      left_new <= 4'h0;
    end else if (start) begin
      window_count <= 6'd0;
      group_count <= 4'd0;
      left_new <= 4'h0;
    end else if (d_fire) begin
      window_count <= count_fired;
      group_count <= d_group_end ? 4'd0 : group_next;
      left_new <= left_next;
    end else begin
      window_count <= count_inserted;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      window <= '0;
    end else if (d_fire) begin
      window <= realigned;
    end else begin
      window <= window_inserted;
    end
  end

  // Row above the next stripe, written a cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending <= 1'b0;
    end else begin
      line_pending <= d_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (d_fire) begin
      line_pending_column <= d_column;
      line_pending_value <= d_cs_bottom | newly[3];
    end
  end

  always_ff @(posedge clk) begin
    if (line_pending) begin
      line[line_pending_column] <= line_pending_value;
    end
  end

  // Group collection
  logic [3:0]  column_bits;
  logic [11:0] group_bits;
  logic [11:0] group_new;
  logic [11:0] group_offsets;
  logic [15:0] s_bits;
  logic [15:0] s_new;
  logic [15:0] s_offsets;
  logic [19:0] s_window;
  logic [2:0]  s_skip;
  logic        s_pad;
  logic        s_last;
  logic [15:0] slot_bits;
  logic [15:0] slot_new;
  logic [15:0] slot_offset;
  logic        s_stage_load;
  logic        s_stage_clk;

  assign column_bits = newly | d_magref_bits;
  assign slot_bits = {12'h000, column_bits} << {d_slot, 2'b00};
  assign slot_new = {12'h000, newly} << {d_slot, 2'b00};
  assign slot_offset = {12'h000, group_count} << {d_slot, 2'b00};

  always_ff @(posedge clk) begin
    if (start) begin
      group_bits <= 12'h000;
      group_new <= 12'h000;
      group_offsets <= 12'h000;
    end else if (d_fire) begin
      if (d_group_end) begin
        group_bits <= 12'h000;
        group_new <= 12'h000;
        group_offsets <= 12'h000;
      end else begin
        group_bits <= group_bits | slot_bits[11:0];
        group_new <= group_new | slot_new[11:0];
        group_offsets <= group_offsets | slot_offset[11:0];
      end
    end
  end

  // S stage clock gate
  assign s_stage_load = d_fire & d_group_end;

  clock_gate u_s_stage_gate (
      .clk(clk),
      .enable(s_stage_load),
      .test_enable(test_enable),
      .gated_clk(s_stage_clk)
  );

  always_ff @(posedge s_stage_clk) begin
    s_bits <= {4'h0, group_bits} | slot_bits;
    s_new <= {4'h0, group_new} | slot_new;
    s_offsets <= {4'h0, group_offsets} | slot_offset;
    s_window <= window_inserted[19:0];
    s_skip <= {2'b00, candidate[0]} + {2'b00, candidate[1]} + {2'b00, candidate[2]} + {2'b00, candidate[3]};
    s_pad <= d_pad;
    s_last <= d_block_end;
  end

  // Sign bits of the group follow the last column's SigProp bits. Each column takes a
  // slice at its offset and each sample a place in the slice by the new samples above it.
  logic [15:0] sign_bits;
  logic [3:0]  sign_slice [4];
  logic [15:0] signs;
  logic [31:0] word;

  assign sign_bits = 16'(s_window >> s_skip);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sign_slice[j] = 4'(sign_bits >> s_offsets[4*j +: 4]);
      signs[4*j] = s_new[4*j] & sign_slice[j][0];
      signs[4*j+1] = s_new[4*j+1] & (s_new[4*j] ? sign_slice[j][1] : sign_slice[j][0]);
      signs[4*j+2] = s_new[4*j+2] & sign_slice[j][{1'b0, s_new[4*j]} + {1'b0, s_new[4*j+1]}];
      signs[4*j+3] = s_new[4*j+3] & sign_slice[j][{1'b0, s_new[4*j]} + {1'b0, s_new[4*j+1]} + {1'b0, s_new[4*j+2]}];
    end
    for (int q = 0; q < 16; q++) begin
      word[2*q] = s_bits[q];
      word[2*q+1] = signs[q];
    end
  end

  // Zero entries of a faulty block
  logic fault_emit;
  logic fault_beat_end;
  logic fault_last;

  assign fault_beat_end = scan_column[2:0] == last_column[5:3];
  assign fault_last = fault_single | (fault_beat_end & scan_last_stripe);
  assign fault_emit = fault_active & queue_room;

  assign entry_valid = s_valid | fault_emit;
  assign entry_data = s_valid ? word : 32'h0000_0000;
  assign entry_pad = s_valid ? s_pad : 1'b1;
  assign entry_last = s_valid ? s_last : fault_last;

  // Block control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      fault_active <= 1'b0;
      fault_single <= 1'b0;
      scan_column <= 6'd0;
      scan_stripe <= 4'd0;
    end else if (start) begin
      scan_active <= ~faulty;
      fault_active <= faulty;
      fault_single <= ~legal_geometry;
      scan_column <= 6'd0;
      scan_stripe <= 4'd0;
    end else if (fault_emit) begin
      if (fault_last) begin
        fault_active <= 1'b0;
      end
      if (fault_beat_end) begin
        scan_column <= 6'd0;
        scan_stripe <= scan_stripe + 4'd1;
      end else begin
        scan_column <= scan_column + 6'd1;
      end
    end else if (p_fire) begin
      if (scan_stripe_end) begin
        scan_column <= 6'd0;
        scan_stripe <= scan_stripe + 4'd1;
        if (scan_last_stripe) begin
          scan_active <= 1'b0;
        end
      end else begin
        scan_column <= next_column;
      end
    end
  end

  // Precompute stage state
  always_ff @(posedge clk) begin
    if (p_fire) begin
      left_cs <= cs_current;
      left_below <= below_current;
      upper_left <= up_current_raw;
      upper_current <= up_right_raw;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_count <= 5'd0;
    end else if (start) begin
      mag_count <= 5'd0;
    end else begin
      mag_count <= mag_count_inserted - (p_fire ? {2'b00, mag_used} : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mag_window <= 16'h0000;
    end else begin
      mag_window <= mag_inserted >> (p_fire ? mag_used : 3'd0);
    end
  end

  // Decode stage load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      s_valid <= 1'b0;
    end else if (start) begin
      d_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      if (d_free) begin
        d_valid <= p_fire;
      end
      s_valid <= d_fire & d_group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (p_fire) begin
      d_candidate <= p_candidate;
      d_base <= p_base[3:1];
      d_cs_bottom <= cs_current[3];
      d_magref_bits <= p_magref_bits;
      d_group_end <= scan_stripe_end | (scan_column[1:0] == 2'd3);
      d_stripe_end <= scan_stripe_end;
      d_block_end <= scan_stripe_end & scan_last_stripe;
      d_pad <= scan_stripe_end & stripe_pad;
      d_slot <= scan_column[1:0];
      d_column <= scan_column;
    end
  end

  assign busy = scan_active | fault_active | d_valid | s_valid;

endmodule
