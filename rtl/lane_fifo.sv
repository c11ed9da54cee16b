// Lane beat FIFO
module lane_fifo #(
    parameter int WIDTH = 129,
    parameter int DEPTH = 8
) (
    input  logic                     write_clk,
    input  logic                     read_clk,
    input  logic                     rst_n,
    input  logic                     test_enable,

    input  logic                     push,
    input  logic [WIDTH-1:0]         push_data,
    output logic [$clog2(DEPTH):0]   free,

    input  logic                     pop,
    output logic                     head_valid,
    output logic [WIDTH-1:0]         head_data
);

  localparam int INDEX = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX:0]   write_pointer;
  logic [INDEX:0]   read_pointer;
  logic [INDEX:0]   used;

  // Write side
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Entry clock gates
  // Each entry loads through its own gate, opened by a push that selects it, so its
  // flops take the data with no hold multiplexer and see no edge while they hold.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign load = push && write_pointer[INDEX-1:0] == INDEX'(entry);

    clock_gate u_gate (
        .clk(write_clk),
        .enable(load),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  // Read side
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign used = write_pointer - read_pointer;
  assign free = (INDEX + 1)'(DEPTH) - used;
  assign head_valid = used != '0;
  assign head_data = entries[read_pointer[INDEX-1:0]];

endmodule
