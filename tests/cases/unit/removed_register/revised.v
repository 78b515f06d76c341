module removed_register (clk, rst_n, a_in, s_in, y_out);
  input clk;
  input rst_n;
  input a_in;
  input s_in;
  output y_out;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 s_q_reg (.CLK(clk), .D(s_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_and2_1 _10_ (.A(_00_), .B(_01_), .X(_02_));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(_03_));
  sg13g2_buf_1 _11_ (.A(_03_), .X(y_out));
endmodule
