module retry_after_group_drop (clk, rst_n, en_in, run_in, d_in, a_in, e2_in, b_in, g_in, c_in, m0_out, m1_out,
    m2_out, m3_out, m4_out, m5_out, m6_out, m7_out, a1_out, a2_out, b_out);
  input clk;
  input rst_n;
  input en_in;
  input run_in;
  input d_in;
  input a_in;
  input e2_in;
  input b_in;
  input g_in;
  input c_in;
  output m0_out;
  output m1_out;
  output m2_out;
  output m3_out;
  output m4_out;
  output m5_out;
  output m6_out;
  output m7_out;
  output a1_out;
  output a2_out;
  output b_out;
  wire en;
  wire spare_lo;

  sg13g2_and2_1 u_en (.A(en_in), .B(run_in), .X(en));
  sg13g2_and2_1 u_mask_0 (.A(d_in), .B(en), .X(m0_out));
  sg13g2_and2_1 u_mask_1 (.A(d_in), .B(en), .X(m1_out));
  sg13g2_and2_1 u_mask_2 (.A(d_in), .B(en), .X(m2_out));
  sg13g2_and2_1 u_mask_3 (.A(d_in), .B(en), .X(m3_out));
  sg13g2_and2_1 u_mask_4 (.A(d_in), .B(en), .X(m4_out));
  sg13g2_and2_1 u_mask_5 (.A(d_in), .B(en), .X(m5_out));
  sg13g2_and2_1 u_mask_6 (.A(d_in), .B(en), .X(m6_out));
  sg13g2_and2_1 u_mask_7 (.A(d_in), .B(en), .X(m7_out));
  sg13g2_dfrbpq_1 a1_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(a1_out));
  sg13g2_dfrbpq_1 a2_q_reg (.CLK(clk), .D(e2_in), .RESET_B(rst_n), .Q(a2_out));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk), .D(c_in), .RESET_B(rst_n), .Q(b_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_far (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_near (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_a1 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
endmodule
