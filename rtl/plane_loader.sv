// Plane loader
module plane_loader (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         beat_valid,
    input  logic [127:0] beat_data,
    input  logic         beat_last,
    output logic         beat_pop,

    input  logic         half_free,
    output logic         half,
    output logic         busy,

    output logic         write_enable,
    output logic [9:0]   write_address,
    output logic [7:0]   write_data,

    output logic         plane_done,
    output logic [5:0]   plane_beats
);

  logic        loading;
  logic        have_upper;
  logic        writing;
  logic        lower_zero;
  logic [5:0]  beats;
  logic [4:0]  column;
  logic [63:0] upper_row_0;
  logic [63:0] upper_row_1;

  // Beats past the 32nd are counted and dropped
  logic dropping;
  logic take_upper;
  logic start_lower;
  logic write_end;
  logic [5:0] beats_next;

  assign dropping = beats[5];
  assign take_upper = ~writing & ~have_upper & beat_valid & (loading | half_free);
  assign start_lower = ~writing & have_upper & beat_valid;
  assign write_end = writing & (column == 5'd31);
  assign beats_next = (beats == 6'd63) ? beats : beats + 6'd1;

  assign beat_pop = take_upper | (write_end & ~lower_zero);
  assign plane_done = (take_upper & beat_last & dropping) | (write_end & (lower_zero | beat_last));
  assign plane_beats = beat_pop ? beats_next : beats;
  assign busy = loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      have_upper <= 1'b0;
      writing <= 1'b0;
      lower_zero <= 1'b0;
      beats <= 6'd0;
      column <= 5'd0;
      half <= 1'b0;
    end else begin
      if (take_upper) begin
        loading <= 1'b1;
        beats <= beats_next;
        if (!dropping) begin
          if (beat_last) begin
            writing <= 1'b1;
            lower_zero <= 1'b1;
          end else begin
            have_upper <= 1'b1;
          end
        end
      end

      if (start_lower) begin
        have_upper <= 1'b0;
        writing <= 1'b1;
        lower_zero <= 1'b0;
      end

      if (writing) begin
        column <= column + 5'd1;
      end

      if (write_end) begin
        writing <= 1'b0;
        if (!lower_zero) begin
          beats <= beats_next;
        end
      end

      if (plane_done) begin
        loading <= 1'b0;
        beats <= 6'd0;
        half <= ~half;
      end
    end
  end

  // Upper two rows of the stripe, shifted a column pair per write
  always_ff @(posedge clk) begin
    if (take_upper) begin
      upper_row_0 <= beat_data[63:0];
      upper_row_1 <= beat_data[127:64];
    end else if (writing) begin
      upper_row_0 <= upper_row_0 >> 2;
      upper_row_1 <= upper_row_1 >> 2;
    end
  end

  // Lower two rows, taken from the FIFO head as the write starts. They are
  // cleared as the upper rows are taken, so a last stripe of two rows writes
  // zeros below.
  logic [63:0] lower_row_0;
  logic [63:0] lower_row_1;

  always_ff @(posedge clk) begin
    if (start_lower) begin
      lower_row_0 <= beat_data[63:0];
      lower_row_1 <= beat_data[127:64];
    end else if (take_upper) begin
      lower_row_0 <= 64'h0;
      lower_row_1 <= 64'h0;
    end else if (writing) begin
      lower_row_0 <= lower_row_0 >> 2;
      lower_row_1 <= lower_row_1 >> 2;
    end
  end

  // Byte of two columns, bit 4 * (column mod 2) + row
  assign write_enable = writing;
  assign write_address = {half, beats[4:1], column};
  assign write_data = {lower_row_1[1], lower_row_0[1], upper_row_1[1], upper_row_0[1],
                       lower_row_1[0], lower_row_0[0], upper_row_1[0], upper_row_0[0]};

endmodule
