module t7_partial_outputs (clk, rst_n, p_in, s_in, p_out, s_out, y_out, n_out);
  input clk;
  input rst_n;
  input p_in;
  input s_in;
  output p_out;
  output s_out;
  output y_out;
  output n_out;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;

  sg13g2_dfrbpq_1 p_q_reg (.CLK(clk), .D(p_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 s_q_reg (.CLK(clk), .D(s_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_and2_1 _10_ (.A(_00_), .B(_01_), .X(_02_));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(_03_));
  sg13g2_buf_1 _11_ (.A(_00_), .X(p_out));
  sg13g2_buf_1 _12_ (.A(_01_), .X(s_out));
  sg13g2_buf_1 _13_ (.A(_03_), .X(y_out));
  sg13g2_buf_1 _14_ (.A(_01_), .X(n_out));
endmodule
