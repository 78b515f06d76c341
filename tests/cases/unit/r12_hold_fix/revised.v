module r12_hold_fix (clk, rst_n, x_in, g_in, flag, out_x, out_g);
  input clk;
  input rst_n;
  input x_in;
  input g_in;
  output flag;
  output out_x;
  output out_g;
  wire _00_;
  wire _01_;
  wire _02_;

  sg13g2_dfrbpq_1 x_q_reg (.CLK(clk), .D(x_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_buf_1 _10_ (.A(_00_), .X(out_x));
  sg13g2_dfrbpq_1 g_q_reg (.CLK(clk), .D(g_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_buf_1 _11_ (.A(_01_), .X(out_g));
  sg13g2_dfrbpq_1 new_q_reg (.CLK(clk), .D(g_in), .RESET_B(rst_n), .Q(_02_));
  sg13g2_buf_1 _12_ (.A(_02_), .X(flag));
endmodule
