module tie_high_new_cell (clk, rst_n, t_in, u_in, t_out, u_out);
  input clk;
  input rst_n;
  input t_in;
  input u_in;
  output t_out;
  output u_out;
  wire clk_l0;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 t_q_reg (.CLK(clk_l0), .D(t_in), .RESET_B(rst_n), .Q(t_out));
  sg13g2_dfrbpq_1 u_q_reg (.CLK(clk_l0), .D(u_in), .RESET_B(rst_n), .Q(u_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
  sg13g2_nand2_1 spare_nand_0 (.A(spare_lo), .B(spare_lo), .Y());
  sg13g2_tielo spare_tie_0 (.L_LO());
endmodule
