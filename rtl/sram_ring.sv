// Word memory, 512 x 32
module sram_ring (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

  logic [31:0] port1_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0(clk),
      .csb0(~write_enable),
      .web0(1'b0),
      .wmask0(4'hF),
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
