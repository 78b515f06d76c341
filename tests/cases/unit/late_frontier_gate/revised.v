module late_frontier_gate (clk, rst_n, a_in, b_in, d_in, mask_in, m0_out, m1_out, m2_out, m3_out, m4_out, m5_out,
    x_out, w_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  input d_in;
  input mask_in;
  output m0_out;
  output m1_out;
  output m2_out;
  output m3_out;
  output m4_out;
  output m5_out;
  output x_out;
  output w_out;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk), .D(b_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_xor2_1 _10_ (.A(_00_), .B(_01_), .X(_02_));
  sg13g2_and2_1 _11_ (.A(mask_in), .B(_02_), .X(m0_out));
  sg13g2_and2_1 _12_ (.A(mask_in), .B(_02_), .X(m1_out));
  sg13g2_and2_1 _13_ (.A(mask_in), .B(_02_), .X(m2_out));
  sg13g2_and2_1 _14_ (.A(mask_in), .B(_02_), .X(m3_out));
  sg13g2_and2_1 _15_ (.A(mask_in), .B(_02_), .X(m4_out));
  sg13g2_and2_1 _16_ (.A(mask_in), .B(_02_), .X(m5_out));
  sg13g2_and2_1 _17_ (.A(d_in), .B(_02_), .X(_03_));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(w_out));
  sg13g2_dfrbpq_1 x_q_reg (.CLK(clk), .D(_03_), .RESET_B(rst_n), .Q(x_out));
endmodule
