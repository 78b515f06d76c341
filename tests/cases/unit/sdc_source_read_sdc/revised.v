module sdc_source_read_sdc (clk, rst_n, m_in, s_in, y_out, z_out);
  input clk;
  input rst_n;
  input m_in;
  input s_in;
  output y_out;
  output z_out;
  wire _00_;

  sg13g2_and2_1 _10_ (.A(m_in), .B(s_in), .X(_00_));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(y_out));
  sg13g2_dfrbpq_1 z_q_reg (.CLK(clk), .D(s_in), .RESET_B(rst_n), .Q(z_out));
endmodule
