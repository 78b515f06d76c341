module hold_fix_taken_spare (clk, rst_n, g_in, x_in, a_in, b_in, a_out, b_out, g_out);
  input clk;
  input rst_n;
  input g_in;
  input x_in;
  input a_in;
  input b_in;
  output a_out;
  output b_out;
  output g_out;
  wire g_x;
  wire spare_lo;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(a_out));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk), .D(b_in), .RESET_B(rst_n), .Q(b_out));
  sg13g2_xor2_1 u_g_x (.A(g_in), .B(x_in), .X(g_x));
  sg13g2_dfrbpq_1 g_q_reg (.CLK(clk), .D(g_x), .RESET_B(rst_n), .Q(g_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_buf_1 spare_buf_near (.A(spare_lo), .X());
  sg13g2_buf_1 spare_buf_far (.A(spare_lo), .X());
endmodule
