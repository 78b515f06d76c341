module crpr_shared_mux_case (clk_a, clk_b, sel, rst_n, a_in, b_in, e_out, n_out);
  input clk_a;
  input clk_b;
  input sel;
  input rst_n;
  input a_in;
  input b_in;
  output e_out;
  output n_out;
  wire ck_a0;
  wire ck_b0;
  wire ck_mux;
  wire ck_trunk;
  wire ck_a1;
  wire ck_leaf_a;
  wire ck_leaf_b;
  wire near_q;
  wire far_q;
  wire cap_d;

  sg13g2_buf_1 u_ck_a0 (.A(clk_a), .X(ck_a0));
  sg13g2_buf_1 u_ck_b0 (.A(clk_b), .X(ck_b0));
  sg13g2_mux2_1 u_ck_mux (.A0(ck_a0), .A1(ck_b0), .S(sel), .X(ck_mux));
  sg13g2_buf_1 u_ck_trunk (.A(ck_mux), .X(ck_trunk));
  sg13g2_buf_1 u_ck_a1 (.A(ck_trunk), .X(ck_a1));
  sg13g2_buf_1 u_ck_leaf_a (.A(ck_a1), .X(ck_leaf_a));
  sg13g2_buf_1 u_ck_leaf_b (.A(ck_trunk), .X(ck_leaf_b));

  sg13g2_dfrbpq_1 far_reg (.CLK(ck_leaf_b), .D(b_in), .RESET_B(rst_n), .Q(far_q));
  sg13g2_dfrbpq_1 near_reg (.CLK(ck_leaf_a), .D(a_in), .RESET_B(rst_n), .Q(near_q));
  sg13g2_buf_1 u_near_buf (.A(near_q), .X(n_out));
  sg13g2_buf_1 u_cap_buf (.A(far_q), .X(cap_d));
  sg13g2_dfrbpq_1 cap_reg (.CLK(ck_leaf_a), .D(cap_d), .RESET_B(rst_n), .Q(e_out));
endmodule
