// Netlist with listed cells only
module good (
    input  wire clk,
    input  wire a,
    input  wire b,
    output wire q
);
  wire sum;
  wire clk_leaf;
  sky130_fd_sc_hd__clkbuf_16 u_clock_buffer (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__nand2_1 u_gate (.A(a), .B(b), .Y(sum));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk_leaf), .D(sum), .Q(q));
endmodule
