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
  wire _00_;
  wire _01_;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(a_out));
  sg13g2_and2_1 _11_ (.A(b_in), .B(g_in), .X(_01_));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(b_out));
endmodule
