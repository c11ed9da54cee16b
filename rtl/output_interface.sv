// Output stream interface

module output_interface (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        read_launch,
    output logic        read_room,
    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic        beat_last,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        block_sent,
    output logic        empty
);

  // hold every read in flight in four queued beats and the output register
  localparam int DEPTH = 4;
  localparam logic [2:0] CAPACITY = 3'(DEPTH + 1);

  logic [2:0]             claimed;
  logic                   consume;
  logic                   queue_pop;
  logic [DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0]       queue_last;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;

  // count stored beats and reads on their way
  assign read_room = claimed < CAPACITY;
  assign consume = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
    end else if (read_launch && !consume) begin
      claimed <= claimed + 3'd1;
    end else if (consume && !read_launch) begin
      claimed <= claimed - 3'd1;
    end
  end

  // Queue every arriving beat, so that m_axis_tready steers only the output
  // register and its short path from the pin.
  assign queue_pop = queue_count != 3'd0 && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      block_sent <= 1'b0;
    end else begin
      if (queue_pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= queue_last[queue_head];
        queue_head <= queue_head + 2'd1;
      end else if (consume) begin
        m_axis_tvalid <= 1'b0;
      end
      if (beat_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (beat_valid && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !beat_valid) begin
        queue_count <= queue_count - 3'd1;
      end
      block_sent <= consume && m_axis_tlast;
    end
  end

  assert property (@(posedge clk) !(beat_valid && !queue_pop && queue_count == 3'(DEPTH)));

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      m_axis_tdata <= queue_data[queue_head];
    end
  end

  // Queue entry clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic        queue_load;
    logic        queue_clk;
    logic [63:0] data;
    logic        last;

    assign queue_load = beat_valid && queue_tail == 2'(entry);

    clock_gate u_queue_gate (
        .clk(clk),
        .enable(queue_load),
        .test_enable(test_enable),
        .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      data <= beat_data;
      last <= beat_last;
    end

    assign queue_data[entry] = data;
    assign queue_last[entry] = last;
  end

  // claimed counts reads in flight, queued beats and the output register
  assign empty = claimed == 3'd0;

endmodule
