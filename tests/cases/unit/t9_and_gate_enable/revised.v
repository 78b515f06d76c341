module t9_and_gate_enable (clk, rst_n, en_in, m_in, d_in, r_out, m_out);
  input clk;
  input rst_n;
  input en_in;
  input m_in;
  input d_in;
  output r_out;
  output m_out;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;

  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk), .D(en_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 m_q_reg (.CLK(clk), .D(m_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_buf_1 _10_ (.A(_01_), .X(m_out));
  sg13g2_and2_1 _11_ (.A(_00_), .B(_01_), .X(_02_));
  sg13g2_and2_1 _12_ (.A(clk), .B(_02_), .X(_03_));
  sg13g2_dfrbpq_1 r_q_reg (.CLK(_03_), .D(d_in), .RESET_B(rst_n), .Q(_04_));
  sg13g2_buf_1 _13_ (.A(_04_), .X(r_out));
endmodule
