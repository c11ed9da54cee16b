// Test clock mux

module clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic test_mode,
    output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_mux (
      .A0(functional_clk),
      .A1(test_clk),
      .S (test_mode),
      .X (clk_out)
  );

endmodule
