// Reset synchronizer with test bypass

module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_n
);

  logic released;

  // assert at once, release after two edges
  sync_bit u_sync (
      .clk  (clk),
      .rst_n(arst_n),
      .d    (1'b1),
      .q    (released)
  );

  // take the reset pin directly in test mode; a mux cell keeps the reset glitch-free
  sky130_fd_sc_hd__mux2_2 u_test_mux (
      .A0(released),
      .A1(test_rst_n),
      .S (test_mode),
      .X (rst_n)
  );

endmodule
