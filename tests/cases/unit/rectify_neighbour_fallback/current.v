module rectify_neighbour_fallback (clk, rst_n, a, b, c, d, p, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  output p;
  output q;
  wire p_d;
  wire q_d;

  sg13g2_xor2_1 u_p (.A(a), .B(b), .X(p_d));
  sg13g2_dfrbpq_1 p_q_reg (.CLK(clk), .D(p_d), .RESET_B(rst_n), .Q(p));
  sg13g2_and2_1 u_q (.A(c), .B(d), .X(q_d));
  sg13g2_dfrbpq_1 q_q_reg (.CLK(clk), .D(q_d), .RESET_B(rst_n), .Q(q));
endmodule
