module r8_new_endpoint (clk, rst_n, a_in, late_in, out_a, out_hit);
  input clk;
  input rst_n;
  input a_in;
  input late_in;
  output out_a;
  output out_hit;
  wire clk_l0;
  wire a_q;
  wire spare_lo;
  wire spare_hi;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk_l0), .D(a_in), .RESET_B(rst_n), .Q(a_q));
  sg13g2_buf_1 u_out_a (.A(a_q), .X(out_a));
  sg13g2_buf_1 u_out_hit (.A(a_q), .X(out_hit));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_tiehi u_spare_hi (.L_HI(spare_hi));
  sg13g2_dfrbpq_1 spare_ff_0 (.CLK(clk_l0), .D(spare_lo), .RESET_B(spare_hi), .Q());
  sg13g2_dfrbpq_1 spare_ff_1 (.CLK(clk_l0), .D(spare_lo), .RESET_B(spare_hi), .Q());
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_nand2_1 spare_nand_0 (.A(spare_lo), .B(spare_lo), .Y());
  sg13g2_inv_1 spare_inv_0 (.A(spare_lo), .Y());
endmodule
