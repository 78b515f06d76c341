module r12_hold_fix (clk, rst_n, x_in, g_in, flag, out_x, out_g);
  input clk;
  input rst_n;
  input x_in;
  input g_in;
  output flag;
  output out_x;
  output out_g;
  wire clk_l0;
  wire x_q;
  wire g_b;
  wire g_q;
  wire spare_lo;
  wire spare_hi;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 x_q_reg (.CLK(clk_l0), .D(x_in), .RESET_B(rst_n), .Q(x_q));
  sg13g2_buf_1 u_flag (.A(x_q), .X(flag));
  sg13g2_buf_1 u_out_x (.A(x_q), .X(out_x));
  sg13g2_buf_1 u_g_buf (.A(g_in), .X(g_b));
  sg13g2_dfrbpq_1 g_q_reg (.CLK(clk_l0), .D(g_b), .RESET_B(rst_n), .Q(g_q));
  sg13g2_buf_1 u_out_g (.A(g_q), .X(out_g));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_tiehi u_spare_hi (.L_HI(spare_hi));
  sg13g2_dfrbpq_1 spare_ff_0 (.CLK(clk_l0), .D(spare_lo), .RESET_B(spare_hi), .Q());
  sg13g2_dlygate4sd1_1 spare_dly_0 (.A(spare_lo), .X());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
  sg13g2_buf_1 spare_buf_1 (.A(spare_lo), .X());
  sg13g2_nand2_1 spare_nand_0 (.A(spare_lo), .B(spare_lo), .Y());
endmodule
