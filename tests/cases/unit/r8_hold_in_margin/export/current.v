module r8_hold_in_margin (clk, rst_n, h_in, en_in, out_h, out_en);
  input clk;
  input rst_n;
  input h_in;
  input en_in;
  output out_h;
  output out_en;
  wire clk_l0;
  wire h_q;
  wire en_q;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 h_q_reg (.CLK(clk_l0), .D(h_in), .RESET_B(rst_n), .Q(h_q));
  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk_l0), .D(en_in), .RESET_B(rst_n), .Q(en_q));
  sg13g2_buf_1 u_out_h (.A(h_q), .X(out_h));
  sg13g2_buf_1 u_out_en (.A(en_q), .X(out_en));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_nand2_1 spare_nand_0 (.A(spare_lo), .B(spare_lo), .Y());
  sg13g2_inv_1 spare_inv_0 (.A(spare_lo), .Y());
endmodule
