module t7_partial_outputs (clk, rst_n, p_in, s_in, p_out, s_out, y_out, n_out);
  input clk;
  input rst_n;
  input p_in;
  input s_in;
  output p_out;
  output s_out;
  output y_out;
  output n_out;
  wire clk_l0;
  wire p_q;
  wire s_q;
  wire y_q;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 p_q_reg (.CLK(clk_l0), .D(p_in), .RESET_B(rst_n), .Q(p_q));
  sg13g2_dfrbpq_1 s_q_reg (.CLK(clk_l0), .D(s_in), .RESET_B(rst_n), .Q(s_q));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk_l0), .D(p_q), .RESET_B(rst_n), .Q(y_q));
  sg13g2_buf_1 u_p_out (.A(p_q), .X(p_out));
  sg13g2_buf_1 u_s_out (.A(s_q), .X(s_out));
  sg13g2_buf_1 u_y_out (.A(y_q), .X(y_out));
  sg13g2_buf_1 u_n_out (.A(s_q), .X(n_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_inv_1 spare_inv_0 (.A(spare_lo), .Y());
endmodule
