module s5_inside_margin (clk, rst_n, a_in, c_in, s_out, z, a_use);
  input clk;
  input rst_n;
  input a_in;
  input c_in;
  output s_out;
  output z;
  output a_use;
  wire clk_l0;
  wire a_q;
  wire a_qb;
  wire c_q;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk_l0), .D(a_in), .RESET_B(rst_n), .Q(a_q));
  sg13g2_inv_1 u_inv_a (.A(a_q), .Y(s_out));
  sg13g2_buf_1 u_buf_a (.A(a_q), .X(a_qb));
  sg13g2_dfrbpq_1 a_use_q_reg (.CLK(clk_l0), .D(a_qb), .RESET_B(rst_n), .Q(a_use));
  sg13g2_dfrbpq_1 c_q_reg (.CLK(clk_l0), .D(c_in), .RESET_B(rst_n), .Q(c_q));
  sg13g2_buf_1 u_buf_z (.A(c_q), .X(z));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_nand2b_1 spare_nand2b_0 (.A_N(spare_lo), .B(spare_lo), .Y());
  sg13g2_nand2_1 spare_nand_0 (.A(spare_lo), .B(spare_lo), .Y());
  sg13g2_inv_1 spare_inv_0 (.A(spare_lo), .Y());
  sg13g2_or2_1 spare_or_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
