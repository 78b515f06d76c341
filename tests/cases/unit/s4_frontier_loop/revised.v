module s4_frontier_loop (clk, rst_n, a, b, c, y, q1, q2);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output y;
  output q1;
  output q2;
  wire _00_;

  sg13g2_a21o_1 _10_ (.A1(a), .A2(b), .B1(c), .X(_00_));
  sg13g2_or2_1 _11_ (.A(_00_), .B(c), .X(y));
  sg13g2_dfrbpq_1 r1_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(q1));
  sg13g2_dfrbpq_1 r2_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(q2));
endmodule
