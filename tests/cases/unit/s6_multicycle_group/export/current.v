module s6_multicycle_group (clk, rst_n, m_in, s_in, y_out);
  input clk;
  input rst_n;
  input m_in;
  input s_in;
  output y_out;
  wire clk_l0;
  wire s;
  wire y_d;
  wire y_q;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_buf_1 u_s_buf (.A(s_in), .X(s));
  sg13g2_and2_1 u_y (.A(m_in), .B(s), .X(y_d));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk_l0), .D(y_d), .RESET_B(rst_n), .Q(y_q));
  sg13g2_buf_1 u_out (.A(y_q), .X(y_out));
endmodule
