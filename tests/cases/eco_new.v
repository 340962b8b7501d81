// a hand-written pair for the bad inputs of the ECO patch
module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  sky130_fd_sc_hd__and2_1 g1 (.A(a), .B(b), .X(n1));
  sky130_fd_sc_hd__dfxtp_1 \r1$_DFF_P_  (.CLK(clk), .D(n1), .Q(q1));
  sky130_fd_sc_hd__xor2_1 g3 (.A(q1), .B(c), .X(n2));
  sky130_fd_sc_hd__dfxtp_1 \r2$_DFF_P_  (.CLK(clk), .D(n2), .Q(q2));
  sky130_fd_sc_hd__buf_1 g2 (.A(q1), .X(y));
endmodule
