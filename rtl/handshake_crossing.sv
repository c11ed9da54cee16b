// Four-phase handshake crossing

module handshake_crossing #(
    parameter int WIDTH = 8,
    parameter bit GATED_SOURCE = 1'b0
) (
    input  logic             source_clk,
    input  logic             source_rst_n,
    input  logic             test_enable,
    input  logic             source_valid,
    input  logic [WIDTH-1:0] source_data,
    output logic             source_ready,
    output logic             source_done,
    input  logic             destination_clk,
    input  logic             destination_rst_n,
    output logic             destination_valid,
    output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             running;
  logic             armed;
  logic [1:0]       settled;
  logic [WIDTH-1:0] held_data;
  logic             source_load;

  // Take no data while in reset, so that a request still crossing at the reset
  // delivers the data from before it.
  assign source_ready = running && !request && !acknowledge_synced;
  assign source_done = request && acknowledge_synced;
  assign source_load = source_valid && source_ready;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      running <= 1'b0;
      request <= 1'b0;
    end else begin
      running <= 1'b1;
      if (source_load) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // hold the data until the next idle phase
  if (GATED_SOURCE) begin : g_gated_source
    logic held_data_clk;

    // Held data clock gate
    clock_gate u_held_data_gate (
        .clk(source_clk),
        .enable(source_load),
        .test_enable(test_enable),
        .gated_clk(held_data_clk)
    );

    always_ff @(posedge held_data_clk) begin
      held_data <= source_data;
    end
  end else begin : g_source
    always_ff @(posedge source_clk) begin
      if (source_load) begin
        held_data <= source_data;
      end
    end
  end

  sync_bit u_acknowledge_sync (
      .clk  (source_clk),
      .rst_n(source_rst_n),
      .d    (acknowledge),
      .q    (acknowledge_synced)
  );

  sync_bit u_request_sync (
      .clk  (destination_clk),
      .rst_n(destination_rst_n),
      .d    (request),
      .q    (request_synced)
  );

  // A request that was already up when this half left reset is acknowledged but
  // not delivered, so a transfer in flight at a reset never lands after release.
  // The synchronizer is reset with this half, so its output counts only from the
  // second edge after release.
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_valid <= 1'b0;
      settled <= '0;
      armed <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      destination_valid <= request_synced && !acknowledge && armed;
      settled <= {settled[0], 1'b1};
      if (settled[1] && !request_synced) begin
        armed <= 1'b1;
      end
    end
  end

  // capture the held data on the request edge
  always_ff @(posedge destination_clk) begin
    if (request_synced && !acknowledge && armed) begin
      destination_data <= held_data;
    end
  end

endmodule
