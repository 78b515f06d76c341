module tie_net_fanout (clk, rst_n, d0, d1, t0_out, t1_out, t2_out, t3_out, t4_out, t5_out, t6_out, t7_out, t8_out);
  input clk;
  input rst_n;
  input d0;
  input d1;
  output t0_out;
  output t1_out;
  output t2_out;
  output t3_out;
  output t4_out;
  output t5_out;
  output t6_out;
  output t7_out;
  output t8_out;
  wire clk_l0;
  wire hi_n;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 t0_q_reg (.CLK(clk_l0), .D(d0), .RESET_B(rst_n), .Q(t0_out));
  sg13g2_dfrbpq_1 t1_q_reg (.CLK(clk_l0), .D(d0), .RESET_B(rst_n), .Q(t1_out));
  sg13g2_dfrbpq_1 t2_q_reg (.CLK(clk_l0), .D(d0), .RESET_B(rst_n), .Q(t2_out));
  sg13g2_dfrbpq_1 t3_q_reg (.CLK(clk_l0), .D(d0), .RESET_B(rst_n), .Q(t3_out));
  sg13g2_dfrbpq_1 t4_q_reg (.CLK(clk_l0), .D(d0), .RESET_B(rst_n), .Q(t4_out));
  sg13g2_dfrbpq_1 t5_q_reg (.CLK(clk_l0), .D(d1), .RESET_B(rst_n), .Q(t5_out));
  sg13g2_dfrbpq_1 t6_q_reg (.CLK(clk_l0), .D(d1), .RESET_B(rst_n), .Q(t6_out));
  sg13g2_dfrbpq_1 t7_q_reg (.CLK(clk_l0), .D(d1), .RESET_B(rst_n), .Q(t7_out));
  sg13g2_dfrbpq_1 t8_q_reg (.CLK(clk_l0), .D(d1), .RESET_B(rst_n), .Q(t8_out));

  sg13g2_tiehi u_hi (.L_HI(hi_n));
  sg13g2_and2_1 spare_and_0 (.A(hi_n), .B(hi_n), .X());
  sg13g2_and2_1 spare_and_1 (.A(hi_n), .B(hi_n), .X());
  sg13g2_inv_1 spare_inv_0 (.A(hi_n), .Y());
endmodule
