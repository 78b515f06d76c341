module rectify_neighbour_fallback (clk, rst_n, a, b, c, d, p, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  output p;
  output q;
  wire _00_;
  wire _01_;

  sg13g2_xnor2_1 _10_ (.A(a), .B(b), .Y(_00_));
  sg13g2_dfrbpq_1 p_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(p));
  sg13g2_nor2b_1 _11_ (.A(d), .B_N(c), .Y(_01_));
  sg13g2_dfrbpq_1 q_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(q));
endmodule
