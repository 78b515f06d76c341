module t3_clock_pin_move (clk, rst_n, a_in, d_in, a_out, q_out);
  input clk;
  input rst_n;
  input a_in;
  input d_in;
  output a_out;
  output q_out;
  wire ck_root;
  wire ck_late_1;
  wire ck_late_2;
  wire ck_late_3;
  wire ck_late_4;
  wire ck_late_5;
  wire ck_late;
  wire ck_early_1;
  wire ck_early;
  wire a_q;
  wire mv_q;
  wire mv_d;

  sg13g2_buf_1 u_ck_root (.A(clk), .X(ck_root));
  sg13g2_buf_1 u_ck_late_1 (.A(ck_root), .X(ck_late_1));
  sg13g2_buf_1 u_ck_late_2 (.A(ck_late_1), .X(ck_late_2));
  sg13g2_buf_1 u_ck_late_3 (.A(ck_late_2), .X(ck_late_3));
  sg13g2_buf_1 u_ck_late_4 (.A(ck_late_3), .X(ck_late_4));
  sg13g2_buf_1 u_ck_late_5 (.A(ck_late_4), .X(ck_late_5));
  sg13g2_buf_1 u_ck_late (.A(ck_late_5), .X(ck_late));
  sg13g2_buf_1 u_ck_early_1 (.A(ck_root), .X(ck_early_1));
  sg13g2_buf_1 u_ck_early (.A(ck_early_1), .X(ck_early));

  sg13g2_dfrbpq_1 a_reg (.CLK(ck_late), .D(a_in), .RESET_B(rst_n), .Q(a_q));
  sg13g2_buf_1 u_a_out (.A(a_q), .X(a_out));
  sg13g2_dfrbpq_1 mv_reg (.CLK(ck_early), .D(d_in), .RESET_B(rst_n), .Q(mv_q));
  sg13g2_buf_1 u_mv_buf (.A(mv_q), .X(mv_d));
  sg13g2_dfrbpq_1 cap_reg (.CLK(ck_early), .D(mv_d), .RESET_B(rst_n), .Q(q_out));
endmodule
