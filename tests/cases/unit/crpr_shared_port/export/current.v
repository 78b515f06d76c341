module crpr_shared_port (clk, rst_n, a_in, d_in, e_out, n_out);
  input clk;
  input rst_n;
  input a_in;
  input d_in;
  output e_out;
  output n_out;
  wire ck_root;
  wire ck_trunk;
  wire ck_a1;
  wire ck_a2;
  wire ck_leaf_a;
  wire ck_leaf_b;
  wire near_q;
  wire far_q;
  wire cap_d;

  sg13g2_buf_1 u_ck_root (.A(clk), .X(ck_root));
  sg13g2_buf_1 u_ck_trunk (.A(ck_root), .X(ck_trunk));
  sg13g2_buf_1 u_ck_a1 (.A(ck_trunk), .X(ck_a1));
  sg13g2_buf_1 u_ck_a2 (.A(ck_a1), .X(ck_a2));
  sg13g2_buf_1 u_ck_leaf_a (.A(ck_a2), .X(ck_leaf_a));
  sg13g2_buf_1 u_ck_leaf_b (.A(ck_trunk), .X(ck_leaf_b));

  sg13g2_dfrbpq_1 far_reg (.CLK(ck_leaf_b), .D(d_in), .RESET_B(rst_n), .Q(far_q));
  sg13g2_buf_1 u_far_buf (.A(far_q), .X(n_out));
  sg13g2_dfrbpq_1 near_reg (.CLK(ck_leaf_a), .D(a_in), .RESET_B(rst_n), .Q(near_q));
  sg13g2_buf_1 u_cap_buf (.A(near_q), .X(cap_d));
  sg13g2_dfrbpq_1 cap_reg (.CLK(ck_leaf_a), .D(cap_d), .RESET_B(rst_n), .Q(e_out));
endmodule
