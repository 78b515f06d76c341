module exception_multicycle (clk_a, clk_b, rst_n, a_in, b_in, c_in, a_out, b_out, c_out);
  input clk_a;
  input clk_b;
  input rst_n;
  input a_in;
  input b_in;
  input c_in;
  output a_out;
  output b_out;
  output c_out;
  wire cka_l0;
  wire ckb_l0;
  wire spare_lo;

  sg13g2_buf_1 u_cka_0 (.A(clk_a), .X(cka_l0));
  sg13g2_buf_1 u_ckb_0 (.A(clk_b), .X(ckb_l0));
  sg13g2_dfrbpq_1 a_q_reg (.CLK(cka_l0), .D(a_in), .RESET_B(rst_n), .Q(a_out));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(cka_l0), .D(b_in), .RESET_B(rst_n), .Q(b_out));
  sg13g2_dfrbpq_1 c_q_reg (.CLK(ckb_l0), .D(c_in), .RESET_B(rst_n), .Q(c_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
endmodule
