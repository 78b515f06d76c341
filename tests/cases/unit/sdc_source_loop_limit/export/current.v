module sdc_source_loop_limit (clk, rst_n, m_in, s_in, y_out, z_out);
  input clk;
  input rst_n;
  input m_in;
  input s_in;
  output y_out;
  output z_out;
  wire clk_l0;
  wire m;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_buf_1 u_m_buf (.A(m_in), .X(m));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk_l0), .D(m), .RESET_B(rst_n), .Q(y_out));
  sg13g2_dfrbpq_1 z_q_reg (.CLK(clk_l0), .D(s_in), .RESET_B(rst_n), .Q(z_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
