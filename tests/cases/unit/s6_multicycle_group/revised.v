module s6_multicycle_group (clk, rst_n, m_in, s_in, y_out);
  input clk;
  input rst_n;
  input m_in;
  input s_in;
  output y_out;
  wire _00_;
  wire _01_;

  sg13g2_and2_1 _10_ (.A(m_in), .B(s_in), .X(_00_));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(_01_));
  sg13g2_buf_1 _11_ (.A(_01_), .X(y_out));
endmodule
