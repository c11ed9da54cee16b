// Plane memory, 1024 x 8
module sram_plane (
    input  logic       clk,

    input  logic       write_enable,
    input  logic [9:0] write_address,
    input  logic [7:0] write_data,

    input  logic       read_enable,
    input  logic [9:0] read_address,
    output logic [7:0] read_data
);

  logic [7:0] port1_data;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
      .clk0(clk),
      .csb0(~write_enable),
      .web0(1'b0),
      .wmask0(1'b1),
      .addr0(write_address),
      .din0(write_data),
      .dout0(),
      .clk1(clk),
      .csb1(~read_enable),
      .addr1(read_address),
      .dout1(port1_data)
  );

  // Read data arrives after the falling edge, so it is registered at once with no logic in front
  always_ff @(posedge clk) begin
    read_data <= port1_data;
  end

endmodule
