module fanout_freed_pin (clk, rst_n, en_in, run_in, d0_in, d1_in, d2_in, d3_in, d4_in, d5_in, d6_in, h_in, k_in,
    c0_in, c1_in, g0_in, a_in, b_in, m0_out, m1_out, m2_out, m3_out, m4_out, m5_out, m6_out, p_out, y0_out, z_out);
  input clk;
  input rst_n;
  input en_in;
  input run_in;
  input d0_in;
  input d1_in;
  input d2_in;
  input d3_in;
  input d4_in;
  input d5_in;
  input d6_in;
  input h_in;
  input k_in;
  input c0_in;
  input c1_in;
  input g0_in;
  input a_in;
  input b_in;
  output m0_out;
  output m1_out;
  output m2_out;
  output m3_out;
  output m4_out;
  output m5_out;
  output m6_out;
  output p_out;
  output y0_out;
  output z_out;
  wire en_q;
  wire en;
  wire spare_lo;

  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk), .D(en_in), .RESET_B(rst_n), .Q(en_q));
  sg13g2_and2_1 u_en (.A(en_q), .B(run_in), .X(en));
  sg13g2_and2_1 u_mask_0 (.A(d0_in), .B(en), .X(m0_out));
  sg13g2_and2_1 u_mask_1 (.A(d1_in), .B(en), .X(m1_out));
  sg13g2_and2_1 u_mask_2 (.A(d2_in), .B(en), .X(m2_out));
  sg13g2_and2_1 u_mask_3 (.A(d3_in), .B(en), .X(m3_out));
  sg13g2_and2_1 u_mask_4 (.A(d4_in), .B(en), .X(m4_out));
  sg13g2_and2_1 u_mask_5 (.A(d5_in), .B(en), .X(m5_out));
  sg13g2_and2_1 u_mask_6 (.A(d6_in), .B(en), .X(m6_out));

  sg13g2_dfrbpq_1 p_q_reg (.CLK(clk), .D(en), .RESET_B(rst_n), .Q(p_out));
  sg13g2_dfrbpq_1 y0_q_reg (.CLK(clk), .D(c0_in), .RESET_B(rst_n), .Q(y0_out));
  sg13g2_dfrbpq_1 z_q_reg (.CLK(clk), .D(c1_in), .RESET_B(rst_n), .Q(z_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_1 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_xor2_1 spare_xor_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
endmodule
