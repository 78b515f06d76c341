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
  wire _00_;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(g_in), .RESET_B(rst_n), .Q(a_out));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk), .D(g_in), .RESET_B(rst_n), .Q(b_out));
  sg13g2_xor2_1 _10_ (.A(x_in), .B(g_in), .X(_00_));
  sg13g2_dfrbpq_1 g_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(g_out));
endmodule
