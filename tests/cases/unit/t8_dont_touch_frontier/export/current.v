module t8_dont_touch_frontier (clk, rst_n, a_in, b_in, r_out, t_out, u_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  output r_out;
  output t_out;
  output u_out;
  wire spare_lo;

  sg13g2_dfrbpq_1 t_q_reg (.CLK(clk), .D(b_in), .RESET_B(rst_n), .Q(t_out));
  sg13g2_dfrbpq_1 r_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(r_out));
  sg13g2_buf_1 u_u_out (.A(a_in), .X(u_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
