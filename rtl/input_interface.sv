// Input stream interface and lane bus

module input_interface #(
    parameter int LANES = 5
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,
    input  logic [127:0]            s_axis_tdata,
    input  logic [15:0]             s_axis_tkeep,
    input  logic [1:0]              s_axis_tuser,
    input  logic [2:0]              s_axis_tdest,
    input  logic                    s_axis_tlast,
    input  logic                    s_axis_tvalid,
    output logic                    s_axis_tready,
    output logic [LANES-1:0]        s_axis_lane_ready,
    input  logic [LANES-1:0]        lane_ready,
    output logic                    descriptor_valid,
    output logic [31:0]             descriptor_word,
    input  logic                    descriptor_ready,
    output logic [LANES-1:0]        beat_valid,
    output logic [LANES-1:0]        beat_kind,
    output logic [LANES-1:0][127:0] beat_data,
    output logic [LANES-1:0][4:0]   beat_bytes,
    output logic [LANES-1:0]        beat_last,
    input  logic [LANES-1:0]        beat_room,
    output logic                    error_desc_range,
    output logic                    error_bad_dest,
    output logic                    error_rotation,
    output logic                    error_bad_kind,
    output logic                    head_holding,
    output logic [LANES-1:0]        stage_holding
);

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  function automatic logic [4:0] count_ones(input logic [15:0] keep);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, keep[2*i]} + {1'b0, keep[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic [127:0] port_data;
  logic [15:0]  port_keep;
  logic [1:0]   port_user;
  logic [2:0]   port_dest;
  logic         port_last;
  logic         port_valid;
  logic         port_ready;

  // register the pins with no logic in front
  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_keep <= s_axis_tkeep;
    port_user <= s_axis_tuser;
    port_dest <= s_axis_tdest;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
      port_ready <= s_axis_tready;
    end
  end

  logic         accept;
  logic         head_valid;
  logic         head_load;
  logic         head_taken;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic [1:0]   head_user;
  logic [2:0]   head_dest;
  logic         head_last;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_load;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic [1:0]   skid_user;
  logic [2:0]   skid_dest;
  logic         skid_last;
  logic         reserve_valid;
  logic         reserve_valid_next;
  logic         reserve_load;
  logic [127:0] reserve_data;
  logic [15:0]  reserve_keep;
  logic [1:0]   reserve_user;
  logic [2:0]   reserve_dest;
  logic         reserve_last;

  // Queue the port beat behind the head in two skid entries. The ready
  // register cannot see the pins, so it counts a beat in flight for each cycle
  // it was high, and it stays high only while that beat and the next still fit.
  assign accept = port_valid && port_ready;
  assign head_load = !head_valid || head_taken;
  assign skid_load = head_load || !skid_valid;
  assign reserve_load = head_load || !reserve_valid;
  assign skid_valid_next = head_load ? (reserve_valid || (skid_valid && accept)) : (skid_valid || accept);
  assign reserve_valid_next = head_load ? (reserve_valid && accept) : (reserve_valid || (skid_valid && accept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      reserve_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      reserve_valid <= reserve_valid_next;
      s_axis_tready <= s_axis_tready ? !skid_valid_next : !reserve_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && skid_valid) begin
      head_data <= skid_data;
      head_keep <= skid_keep;
      head_user <= skid_user;
      head_dest <= skid_dest;
      head_last <= skid_last;
    end else if (head_load) begin
      head_data <= port_data;
      head_keep <= port_keep;
      head_user <= port_user;
      head_dest <= port_dest;
      head_last <= port_last;
    end
    if (skid_load && reserve_valid) begin
      skid_data <= reserve_data;
      skid_keep <= reserve_keep;
      skid_user <= reserve_user;
      skid_dest <= reserve_dest;
      skid_last <= reserve_last;
    end else if (skid_load) begin
      skid_data <= port_data;
      skid_keep <= port_keep;
      skid_user <= port_user;
      skid_dest <= port_dest;
      skid_last <= port_last;
    end
    if (reserve_load) begin
      reserve_data <= port_data;
      reserve_keep <= port_keep;
      reserve_user <= port_user;
      reserve_dest <= port_dest;
      reserve_last <= port_last;
    end
  end

  logic             is_descriptor;
  logic             is_reserved;
  logic             is_data;
  logic             is_segment;
  logic             dest_ok;
  logic             drop_plane;
  logic             drop_segment;
  logic             dropping;
  logic             drop_data;
  logic             launch_valid;
  logic [LANES-1:0] stage_ready;

  // classify the head beat
  assign is_descriptor = head_user == KIND_DESCRIPTOR;
  assign is_reserved = head_user == KIND_RESERVED;
  assign is_data = head_user[0] ^ head_user[1];
  assign is_segment = head_user[1];
  assign dest_ok = head_dest < 3'(LANES);
  assign dropping = is_segment ? drop_segment : drop_plane;
  assign drop_data = head_valid && is_data && (!dest_ok || dropping);
  assign launch_valid = head_valid && is_data && dest_ok && !dropping;
  assign head_taken = head_valid && (is_reserved || (is_descriptor && (!dest_ok || descriptor_ready)) || (is_data && (!dest_ok || dropping || stage_ready[0])));

  logic [2:0]  rotation;
  logic [7:0]  width;
  logic [7:0]  height;
  logic [15:0] length;
  logic        geometry_bad;
  logic        length_bad;
  logic        rotation_bad;
  logic        descriptor_taken;

  // Check the descriptor and pack it into one queue word. L[11:0] takes the
  // reserved bits [29:18], and bits 31 and 30 mark a faulty descriptor and a bad
  // geometry. An L over 2,048 is cut, but its block is then faulty.
  assign width = head_data[7:0];
  assign height = head_data[15:8];
  assign length = head_data[47:32];
  assign geometry_bad = width == 8'd0 || width > 8'd64 || height == 8'd0 || height > 8'd64;
  assign length_bad = length > 16'd2048;
  assign rotation_bad = head_dest != rotation;
  assign descriptor_valid = head_valid && is_descriptor && dest_ok;
  assign descriptor_taken = descriptor_valid && descriptor_ready;
  assign descriptor_word = {geometry_bad || length_bad || rotation_bad, geometry_bad, length[11:0], head_data[17:0]};

  // A beat with a bad TDEST drops every later beat of its kind up to the next
  // TLAST of that kind, whatever their TDEST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      drop_plane <= 1'b0;
      drop_segment <= 1'b0;
      error_desc_range <= 1'b0;
      error_bad_dest <= 1'b0;
      error_rotation <= 1'b0;
      error_bad_kind <= 1'b0;
      s_axis_lane_ready <= '0;
    end else begin
      if (descriptor_taken) begin
        rotation <= (rotation == 3'(LANES - 1)) ? 3'd0 : rotation + 3'd1;
      end
      if (drop_data && is_segment) begin
        drop_segment <= !head_last;
      end
      if (drop_data && !is_segment) begin
        drop_plane <= !head_last;
      end
      error_desc_range <= descriptor_taken && (geometry_bad || length_bad);
      error_bad_dest <= head_valid && !is_reserved && !dest_ok;
      error_rotation <= descriptor_taken && rotation_bad;
      error_bad_kind <= head_valid && is_reserved;
      s_axis_lane_ready <= lane_ready;
    end
  end

  logic [LANES-1:0]        stage_valid;
  logic [LANES-1:0]        in_valid;
  logic [LANES-1:0][2:0]   in_lane;
  logic [LANES-1:0]        in_kind;
  logic [LANES-1:0]        in_last;
  logic [LANES-1:0][4:0]   in_bytes;
  logic [LANES-1:0][127:0] in_data;

  // launch data beats onto the lane bus
  assign in_valid[0] = launch_valid;
  assign in_lane[0] = head_dest;
  assign in_kind[0] = is_segment;
  assign in_last[0] = head_last;
  assign in_bytes[0] = (is_segment && head_last) ? count_ones(head_keep) : 5'd16;
  assign in_data[0] = head_data;

  // The bus has one stage per lane slice, each with a spare entry and a
  // registered ready, so a lane without room (beat_room low) holds its beat
  // and the stall reaches s_axis_tready one slice per cycle without loss.
  for (genvar k = 0; k < LANES; k++) begin : g_stage
    logic         valid;
    logic [2:0]   lane;
    logic         kind;
    logic         last;
    logic [4:0]   bytes;
    logic [127:0] data;
    logic         spare_valid;
    logic [2:0]   spare_lane;
    logic         spare_kind;
    logic         spare_last;
    logic [4:0]   spare_bytes;
    logic [127:0] spare_data;
    logic         ready;
    logic         mine;
    logic         forward_ready;
    logic         taken;
    logic         load;
    logic         transfer;
    logic         spare_next;
    logic         spare_load;
    logic         spare_clk;

    if (k == LANES - 1) begin : g_last
      assign forward_ready = 1'b0;
    end else begin : g_forward
      assign forward_ready = stage_ready[k+1];
      assign in_valid[k+1] = valid && !mine;
      assign in_lane[k+1] = lane;
      assign in_kind[k+1] = kind;
      assign in_last[k+1] = last;
      assign in_bytes[k+1] = bytes;
      assign in_data[k+1] = data;
    end

    // hand the beat to this lane or pass it east
    assign mine = lane == 3'(k);
    assign taken = valid && (mine ? beat_room[k] : forward_ready);
    assign load = !valid || taken;
    assign transfer = in_valid[k] && ready;
    assign spare_next = !load && (spare_valid || transfer);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        spare_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        if (load) begin
          valid <= spare_valid || transfer;
        end
        spare_valid <= spare_next;
        ready <= !spare_next;
      end
    end

    always_ff @(posedge clk) begin
      if (load && spare_valid) begin
        lane <= spare_lane;
        kind <= spare_kind;
        last <= spare_last;
        bytes <= spare_bytes;
        data <= spare_data;
      end else if (load) begin
        lane <= in_lane[k];
        kind <= in_kind[k];
        last <= in_last[k];
        bytes <= in_bytes[k];
        data <= in_data[k];
      end
    end

    // Spare entry clock gate
    assign spare_load = !load && transfer;

    clock_gate u_spare_gate (
        .clk(clk),
        .enable(spare_load),
        .test_enable(test_enable),
        .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_lane <= in_lane[k];
      spare_kind <= in_kind[k];
      spare_last <= in_last[k];
      spare_bytes <= in_bytes[k];
      spare_data <= in_data[k];
    end

    assign stage_ready[k] = ready;
    assign stage_valid[k] = valid;
    assign beat_valid[k] = valid && mine;
    assign beat_kind[k] = kind;
    assign beat_last[k] = last;
    assign beat_bytes[k] = bytes;
    assign beat_data[k] = data;
  end

  // A skid entry is taken only behind a valid head, so the port register and
  // the heads show every beat that is held.
  assign head_holding = accept || head_valid;
  assign stage_holding = stage_valid;

endmodule
