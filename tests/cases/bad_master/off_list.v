// Netlist with a five-input cell
module off_list (
    input  wire clk,
    input  wire a,
    input  wire b,
    input  wire c,
    input  wire d,
    input  wire e,
    output wire q
);
  wire sum;
  sky130_fd_sc_hd__a2111o_1 u_gate (.A1(a), .A2(b), .B1(c), .C1(d), .D1(e), .X(sum));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(sum), .Q(q));
endmodule
