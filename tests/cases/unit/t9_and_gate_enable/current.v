module t9_and_gate_enable (clk, rst_n, en_in, m_in, d_in, r_out, m_out);
  input clk;
  input rst_n;
  input en_in;
  input m_in;
  input d_in;
  output r_out;
  output m_out;
  wire clk_l0;
  wire en_q;
  wire m_q;
  wire gclk;
  wire r_q;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk_l0), .D(en_in), .RESET_B(rst_n), .Q(en_q));
  sg13g2_dfrbpq_1 m_q_reg (.CLK(clk_l0), .D(m_in), .RESET_B(rst_n), .Q(m_q));
  sg13g2_buf_1 u_m_out (.A(m_q), .X(m_out));
  sg13g2_and2_1 u_cg (.A(clk_l0), .B(en_q), .X(gclk));
  sg13g2_dfrbpq_1 r_q_reg (.CLK(gclk), .D(d_in), .RESET_B(rst_n), .Q(r_q));
  sg13g2_buf_1 u_r_out (.A(r_q), .X(r_out));
endmodule
