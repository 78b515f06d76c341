module s4_frontier_loop (clk, rst_n, a, b, c, y, q1, q2);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  output y;
  output q1;
  output q2;
  wire x;

  sg13g2_and2_1 u_x (.A(a), .B(b), .X(x));
  sg13g2_or2_1 u_y (.A(x), .B(c), .X(y));
  sg13g2_dfrbpq_1 r1_q_reg (.CLK(clk), .D(x), .RESET_B(rst_n), .Q(q1));
  sg13g2_dfrbpq_1 r2_q_reg (.CLK(clk), .D(x), .RESET_B(rst_n), .Q(q2));
endmodule
