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

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk_a), .D(a_in), .RESET_B(rst_n), .Q(a_out));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk_a), .D(a_out), .RESET_B(rst_n), .Q(b_out));
  sg13g2_dfrbpq_1 c_q_reg (.CLK(clk_b), .D(c_in), .RESET_B(rst_n), .Q(c_out));
endmodule
