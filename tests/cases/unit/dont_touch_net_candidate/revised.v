module dont_touch_net_candidate (clk, rst_n, m_in, mode_out, p_out);
  input clk;
  input rst_n;
  input m_in;
  output mode_out;
  output [2:0] p_out;
  wire mode;
  wire _00_;

  sg13g2_dfrbpq_1 mode_q_reg (.CLK(clk), .D(m_in), .RESET_B(rst_n), .Q(mode));
  sg13g2_buf_1 u_mode_out (.A(mode), .X(mode_out));
  sg13g2_tielo _10_ (.L_LO(_00_));
  sg13g2_dfrbpq_1 p_q_reg_0_ (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(p_out[0]));
  sg13g2_dfrbpq_1 p_q_reg_1_ (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(p_out[1]));
  sg13g2_dfrbpq_1 p_q_reg_2_ (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(p_out[2]));
endmodule
