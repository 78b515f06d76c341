module retry_after_drop (clk, rst_n, a_in, e_in, b_in, g_in, c_in, a_out, b_out);
  input clk;
  input rst_n;
  input a_in;
  input e_in;
  input b_in;
  input g_in;
  input c_in;
  output a_out;
  output b_out;
  wire spare_lo;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(a_out));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk), .D(c_in), .RESET_B(rst_n), .Q(b_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_far (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_near (.A(spare_lo), .B(spare_lo), .X());
endmodule
