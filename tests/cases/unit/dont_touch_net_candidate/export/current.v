module dont_touch_net_candidate (clk, rst_n, m_in, mode_out, p_out);
  input clk;
  input rst_n;
  input m_in;
  output mode_out;
  output [2:0] p_out;
  wire mode;
  wire mode_b;
  wire spare_lo;

  sg13g2_dfrbpq_1 mode_q_reg (.CLK(clk), .D(m_in), .RESET_B(rst_n), .Q(mode));
  sg13g2_buf_1 u_mode_out (.A(mode), .X(mode_out));
  sg13g2_buf_1 u_mode_b (.A(mode), .X(mode_b));
  sg13g2_dfrbpq_1 p_q_reg_0_ (.CLK(clk), .D(mode_b), .RESET_B(rst_n), .Q(p_out[0]));
  sg13g2_dfrbpq_1 p_q_reg_1_ (.CLK(clk), .D(mode_b), .RESET_B(rst_n), .Q(p_out[1]));
  sg13g2_dfrbpq_1 p_q_reg_2_ (.CLK(clk), .D(mode_b), .RESET_B(rst_n), .Q(p_out[2]));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
