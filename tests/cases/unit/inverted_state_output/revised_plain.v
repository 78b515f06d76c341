module inverted_state_output (clk_a, clk_b, rst_n, a_in, b_in, flag_a, flag_b, flag_c, flag_d);
  input clk_a;
  input clk_b;
  input rst_n;
  input a_in;
  input b_in;
  output flag_a;
  output flag_b;
  output flag_c;
  output flag_d;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk_a), .D(a_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk_b), .D(b_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_dfrbpq_1 t_q_reg (.CLK(clk_a), .D(_00_), .RESET_B(rst_n), .Q(_02_));
  sg13g2_tiehi _10_ (.L_HI(_04_));
  sg13g2_dfrbpq_1 u_q_reg (.CLK(clk_a), .D(_00_), .RESET_B(_04_), .Q(_03_));
  sg13g2_inv_1 _11_ (.A(_02_), .Y(flag_a));
  sg13g2_and2_1 _12_ (.A(_00_), .B(_03_), .X(flag_b));
  sg13g2_buf_1 _13_ (.A(_01_), .X(flag_c));
  sg13g2_buf_1 _14_ (.A(_01_), .X(flag_d));
endmodule
