module tie_high_group (clk, rst_n, sel, d_in, a_in, r_out, l0_out, l1_out, a_out);
  input clk;
  input rst_n;
  input sel;
  input d_in;
  input a_in;
  output r_out;
  output l0_out;
  output l1_out;
  output a_out;
  wire clk_l0;
  wire r_d;
  wire r_n;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 r_q_reg (.CLK(clk_l0), .D(r_d), .RESET_B(rst_n), .Q(r_out));
  sg13g2_inv_1 u_inv (.A(r_out), .Y(r_n));
  sg13g2_mux2_1 u_hold_mux (.A0(r_n), .A1(d_in), .S(sel), .X(r_d));
  sg13g2_dfrbpq_1 l0_q_reg (.CLK(clk_l0), .D(r_n), .RESET_B(rst_n), .Q(l0_out));
  sg13g2_dfrbpq_1 l1_q_reg (.CLK(clk_l0), .D(r_n), .RESET_B(rst_n), .Q(l1_out));
  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk_l0), .D(a_in), .RESET_B(rst_n), .Q(a_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_dlygate4sd1_1 spare_dly_0 (.A(spare_lo), .X());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
  sg13g2_buf_1 spare_buf_1 (.A(spare_lo), .X());
  sg13g2_tielo spare_tie_0 (.L_LO());
endmodule
