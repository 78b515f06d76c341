module timer_sdc (clk, rst_n, m_in, s_in, r_in, p_in, en_in, run_in, x0_in, x1_in, d0_in, d1_in, d2_in, d3_in, d4_in,
    y_out, z_out, v_out, m0_out, m1_out, m2_out, m3_out, m4_out, w0_out, w1_out);
  input clk;
  input rst_n;
  input m_in;
  input s_in;
  input r_in;
  input p_in;
  input en_in;
  input run_in;
  input x0_in;
  input x1_in;
  input d0_in;
  input d1_in;
  input d2_in;
  input d3_in;
  input d4_in;
  output y_out;
  output z_out;
  output v_out;
  output m0_out;
  output m1_out;
  output m2_out;
  output m3_out;
  output m4_out;
  output w0_out;
  output w1_out;
  wire clk_l0;
  wire m;
  wire p;
  wire en_q;
  wire en;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_buf_1 u_m_buf (.A(m_in), .X(m));
  sg13g2_buf_1 u_p_buf (.A(p_in), .X(p));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk_l0), .D(m), .RESET_B(rst_n), .Q(y_out));
  sg13g2_dfrbpq_1 z_q_reg (.CLK(clk_l0), .D(en_q), .RESET_B(rst_n), .Q(z_out));
  sg13g2_dfrbpq_1 v_q_reg (.CLK(clk_l0), .D(p), .RESET_B(rst_n), .Q(v_out));

  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk_l0), .D(en_in), .RESET_B(rst_n), .Q(en_q));
  sg13g2_and2_1 u_en (.A(en_q), .B(run_in), .X(en));
  sg13g2_and2_1 u_mask_0 (.A(d0_in), .B(en), .X(m0_out));
  sg13g2_and2_1 u_mask_1 (.A(d1_in), .B(en), .X(m1_out));
  sg13g2_and2_1 u_mask_2 (.A(d2_in), .B(en), .X(m2_out));
  sg13g2_and2_1 u_mask_3 (.A(d3_in), .B(en), .X(m3_out));
  sg13g2_and2_1 u_mask_4 (.A(d4_in), .B(en), .X(m4_out));
  sg13g2_dfrbpq_1 w0_q_reg (.CLK(clk_l0), .D(x0_in), .RESET_B(rst_n), .Q(w0_out));
  sg13g2_dfrbpq_1 w1_q_reg (.CLK(clk_l0), .D(x1_in), .RESET_B(rst_n), .Q(w1_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_1 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
endmodule
