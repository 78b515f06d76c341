module t1_crpr_side_branch (clk, rst_n, a_in, b_in, e_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  output e_out;
  wire ck_root;
  wire ck_long_1;
  wire ck_long_2;
  wire ck_long_3;
  wire ck_long_4;
  wire ck_long_5;
  wire ck_near;
  wire ck_short_1;
  wire ck_far;
  wire near_q;
  wire far_q;
  wire n_near;
  wire n_far_dly;
  wire n_far_inv;
  wire n_far;
  wire cap_d;
  wire spare_lo;

  sg13g2_buf_1 u_ck_root (.A(clk), .X(ck_root));
  sg13g2_buf_1 u_ck_long_1 (.A(ck_root), .X(ck_long_1));
  sg13g2_buf_1 u_ck_long_2 (.A(ck_long_1), .X(ck_long_2));
  sg13g2_buf_1 u_ck_long_3 (.A(ck_long_2), .X(ck_long_3));
  sg13g2_buf_1 u_ck_long_4 (.A(ck_long_3), .X(ck_long_4));
  sg13g2_buf_1 u_ck_long_5 (.A(ck_long_4), .X(ck_long_5));
  sg13g2_buf_1 u_ck_near (.A(ck_long_5), .X(ck_near));
  sg13g2_buf_1 u_ck_short_1 (.A(ck_root), .X(ck_short_1));
  sg13g2_buf_1 u_ck_far (.A(ck_short_1), .X(ck_far));

  sg13g2_dfrbpq_1 near_reg (.CLK(ck_near), .D(a_in), .RESET_B(rst_n), .Q(near_q));
  sg13g2_dfrbpq_1 far_reg (.CLK(ck_far), .D(b_in), .RESET_B(rst_n), .Q(far_q));
  sg13g2_buf_1 u_near_buf (.A(near_q), .X(n_near));
  sg13g2_dlygate4sd2_1 u_far_dly (.A(far_q), .X(n_far_dly));
  sg13g2_inv_1 u_far_inv (.A(n_far_dly), .Y(n_far_inv));
  sg13g2_buf_1 u_far_buf (.A(n_far_inv), .X(n_far));
  sg13g2_and2_1 u_cap_and (.A(n_near), .B(n_far), .X(cap_d));
  sg13g2_dfrbpq_1 cap_reg (.CLK(ck_near), .D(cap_d), .RESET_B(rst_n), .Q(e_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_inv_1 spare_inv_0 (.A(spare_lo), .Y());
endmodule
