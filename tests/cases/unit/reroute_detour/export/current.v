module reroute_detour (clk, rst_n, a_in, b_in, m_out, f_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  output m_out;
  output f_out;
  wire src_q;
  wire fan;

  sg13g2_dfrbpq_1 src_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(src_q));
  sg13g2_buf_1 u_drv (.A(src_q), .X(fan));
  sg13g2_dfrbpq_1 mid_reg (.CLK(clk), .D(fan), .RESET_B(rst_n), .Q(m_out));
  sg13g2_dfrbpq_1 far_reg (.CLK(clk), .D(fan), .RESET_B(rst_n), .Q(f_out));
endmodule
