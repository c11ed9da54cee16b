// APB registers

module apb_registers #(
    parameter int LANES = 5
) (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        clk_side_up,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    output logic        pready,
    output logic        pslverr,
    output logic        control_valid,
    output logic [6:0]  control_data,
    input  logic        control_ready,
    input  logic        control_done,
    input  logic        snapshot_valid,
    input  logic [38:0] snapshot
);

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CTRL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] BLOCKS_OFFSET = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5250_0200 + LANES;

  logic        clk_side_alive;
  logic        alive_seen;
  logic        alive_rise;
  logic        delivered;
  logic        enable;
  logic [5:0]  clear_mask;
  logic        send_pending;
  logic        sent;
  logic        respond;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_blocks;
  logic        clk_side;
  logic        error;
  logic [31:0] read_value;
  logic        write_ctrl;
  logic        write_status;

  // rst_n reaches this flag only as a synchronized level, so no register of the
  // APB reset domain samples a signal that rst_n clears asynchronously. The
  // first snapshot after the clk domain is released sets it again.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      clk_side_alive <= 1'b0;
    end else if (!clk_side_up) begin
      clk_side_alive <= 1'b0;
    end else if (snapshot_valid) begin
      clk_side_alive <= 1'b1;
    end
  end

  // decode the address
  assign is_id = paddr == ID_OFFSET;
  assign is_ctrl = paddr == CTRL_OFFSET;
  assign is_status = paddr == STATUS_OFFSET;
  assign is_blocks = paddr == BLOCKS_OFFSET;
  assign clk_side = is_ctrl || is_status || is_blocks;
  assign error = !(is_id || clk_side) || (clk_side && !(clk_side_alive && delivered));

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value = {31'b0, enable};
    end
    if (is_status) begin
      read_value = {25'b0, snapshot[38], snapshot[5:0]};
    end
    if (is_blocks) begin
      read_value = snapshot[37:6];
    end
  end

  // answer after the setup phase, or one cycle late for a setup made in reset
  assign respond = psel && !pready;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= respond;
      pslverr <= respond && error;
      if (respond) begin
        prdata <= (error || pwrite) ? '0 : read_value;
      end
    end
  end

  // write in the access phase
  assign write_ctrl = psel && penable && pready && pwrite && !pslverr && is_ctrl;
  assign write_status = psel && penable && pready && pwrite && !pslverr && is_status;
  assign sent = control_valid && control_ready;
  assign alive_rise = clk_side_alive && !alive_seen;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      clear_mask <= '0;
      send_pending <= 1'b1;
      alive_seen <= 1'b0;
      delivered <= 1'b0;
    end else begin
      alive_seen <= clk_side_alive;
      if (write_ctrl) begin
        enable <= pwdata[0];
      end
      if (!clk_side_alive) begin
        clear_mask <= '0;
      end else if (sent) begin
        clear_mask <= write_status ? pwdata[5:0] : '0;
      end else if (write_status) begin
        clear_mask <= clear_mask | pwdata[5:0];
      end
      // The clk side drops a request that was up at its reset, so CTRL is sent
      // again each time that side comes back, once the crossing is idle.
      if (write_ctrl || write_status || alive_rise) begin
        send_pending <= 1'b1;
      end else if (sent) begin
        send_pending <= 1'b0;
      end
      if (!clk_side_alive) begin
        delivered <= 1'b0;
      end else if (control_done && !send_pending) begin
        delivered <= 1'b1;
      end
    end
  end

  // send the control word to clk
  assign control_valid = send_pending && clk_side_alive;
  assign control_data = {clear_mask, enable};

endmodule
