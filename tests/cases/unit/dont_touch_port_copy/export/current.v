module dont_touch_port_copy (clk, rst_n, cfg_en, d0_in, d1_in, d2_in, d3_in, d4_in, d5_in, d6_in, d7_in, c0_in,
    c1_in, g0_in, g1_in, m0_out, m1_out, m2_out, m3_out, m4_out, m5_out, m6_out, m7_out, r_out, s_out);
  input clk;
  input rst_n;
  input cfg_en;
  input d0_in;
  input d1_in;
  input d2_in;
  input d3_in;
  input d4_in;
  input d5_in;
  input d6_in;
  input d7_in;
  input c0_in;
  input c1_in;
  input g0_in;
  input g1_in;
  output m0_out;
  output m1_out;
  output m2_out;
  output m3_out;
  output m4_out;
  output m5_out;
  output m6_out;
  output m7_out;
  output r_out;
  output s_out;
  wire cfg_en_b;
  wire spare_lo;

  sg13g2_buf_1 u_cfg_en_b (.A(cfg_en), .X(cfg_en_b));
  sg13g2_and2_1 u_mask_0 (.A(d0_in), .B(cfg_en_b), .X(m0_out));
  sg13g2_and2_1 u_mask_1 (.A(d1_in), .B(cfg_en_b), .X(m1_out));
  sg13g2_and2_1 u_mask_2 (.A(d2_in), .B(cfg_en_b), .X(m2_out));
  sg13g2_and2_1 u_mask_3 (.A(d3_in), .B(cfg_en_b), .X(m3_out));
  sg13g2_and2_1 u_mask_4 (.A(d4_in), .B(cfg_en_b), .X(m4_out));
  sg13g2_and2_1 u_mask_5 (.A(d5_in), .B(cfg_en_b), .X(m5_out));
  sg13g2_and2_1 u_mask_6 (.A(d6_in), .B(cfg_en_b), .X(m6_out));
  sg13g2_and2_1 u_mask_7 (.A(d7_in), .B(cfg_en_b), .X(m7_out));

  sg13g2_dfrbpq_1 r_q_reg (.CLK(clk), .D(c0_in), .RESET_B(rst_n), .Q(r_out));
  sg13g2_dfrbpq_1 s_q_reg (.CLK(clk), .D(c1_in), .RESET_B(rst_n), .Q(s_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_1 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
endmodule
