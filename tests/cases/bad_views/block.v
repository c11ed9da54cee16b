// Netlist of block.def
module block (clk, d, en, q);
  input clk;
  input [1:0] d;
  input en;
  output q;
  wire enabled;
  sky130_fd_sc_hd__and3_1 u_gate (.A(d[0]), .B(d[1]), .C(en), .X(enabled));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(enabled), .Q(q));
endmodule
