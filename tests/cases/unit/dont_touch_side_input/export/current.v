module dont_touch_side_input (clk, rst_n, a_in, b_in, s_in, r_out, t_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  input s_in;
  output r_out;
  output t_out;
  wire r_d;
  wire spare_lo;

  sg13g2_dfrbpq_1 t_q_reg (.CLK(clk), .D(b_in), .RESET_B(rst_n), .Q(t_out));
  sg13g2_and2_1 u_side (.A(a_in), .B(t_out), .X(r_d));
  sg13g2_dfrbpq_1 r_q_reg (.CLK(clk), .D(r_d), .RESET_B(rst_n), .Q(r_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
