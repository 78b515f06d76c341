module inverted_state_output (clk_a, clk_b, rst_n, a_in, b_in, flag_a, flag_b, flag_c, flag_d);
  input clk_a;
  input clk_b;
  input rst_n;
  input a_in;
  input b_in;
  output flag_a;
  output flag_b;
  output flag_c;
  output flag_d;
  wire clk_a_l0;
  wire clk_b_l0;
  wire rst_l0;
  wire a_q;
  wire b_q;
  wire spare_lo;
  wire spare_hi;

  sg13g2_buf_1 u_ckbuf_a (.A(clk_a), .X(clk_a_l0));
  sg13g2_buf_1 u_ckbuf_b (.A(clk_b), .X(clk_b_l0));
  sg13g2_buf_1 u_rstbuf_0 (.A(rst_n), .X(rst_l0));
  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk_a_l0), .D(a_in), .RESET_B(rst_l0), .Q(a_q));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk_b_l0), .D(b_in), .RESET_B(rst_l0), .Q(b_q));
  sg13g2_buf_1 u_flag_a (.A(a_q), .X(flag_a));
  sg13g2_buf_1 u_flag_b (.A(a_q), .X(flag_b));
  sg13g2_buf_1 u_flag_c (.A(b_q), .X(flag_c));
  sg13g2_buf_1 u_flag_d (.A(b_q), .X(flag_d));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_tiehi u_spare_hi (.L_HI(spare_hi));
  sg13g2_dfrbpq_1 spare_ffa_0 (.CLK(clk_a_l0), .D(spare_lo), .RESET_B(spare_hi), .Q());
  sg13g2_dfrbpq_1 spare_ffa_1 (.CLK(clk_a_l0), .D(spare_lo), .RESET_B(spare_hi), .Q());
  sg13g2_dfrbp_1 spare_ffb_0 (.CLK(clk_b_l0), .D(spare_lo), .RESET_B(spare_hi), .Q(), .Q_N());
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_1 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_inv_1 spare_inv_0 (.A(spare_lo), .Y());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
endmodule
