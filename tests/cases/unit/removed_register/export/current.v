module removed_register (clk, rst_n, a_in, s_in, y_out);
  input clk;
  input rst_n;
  input a_in;
  input s_in;
  output y_out;
  wire clk_l0;
  wire a_q;
  wire s_q;
  wire r_q;
  wire y_d;
  wire y_q;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk_l0), .D(a_in), .RESET_B(rst_n), .Q(a_q));
  sg13g2_dfrbpq_1 s_q_reg (.CLK(clk_l0), .D(s_in), .RESET_B(rst_n), .Q(s_q));
  sg13g2_dfrbpq_1 r_q_reg (.CLK(clk_l0), .D(s_q), .RESET_B(rst_n), .Q(r_q));
  sg13g2_and2_1 u_y (.A(a_q), .B(r_q), .X(y_d));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk_l0), .D(y_d), .RESET_B(rst_n), .Q(y_q));
  sg13g2_buf_1 u_y_out (.A(y_q), .X(y_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_inv_1 spare_inv_0 (.A(spare_lo), .Y());
endmodule
