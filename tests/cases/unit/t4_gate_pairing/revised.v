module t4_gate_pairing (clk, rst_n, en_a, en_b, d_in, r_out, w_out, k_out);
  input clk;
  input rst_n;
  input en_a;
  input en_b;
  input d_in;
  output r_out;
  output w_out;
  output k_out;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;

  sg13g2_dfrbpq_1 en_a_q_reg (.CLK(clk), .D(en_a), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 en_b_q_reg (.CLK(clk), .D(en_b), .RESET_B(rst_n), .Q(_01_));
  sg13g2_lgcp_1 _10_ (.CLK(clk), .GATE(_00_), .GCLK(_02_));
  sg13g2_lgcp_1 _11_ (.CLK(clk), .GATE(_01_), .GCLK(_03_));

  sg13g2_dfrbpq_1 r_q_reg (.CLK(_03_), .D(d_in), .RESET_B(rst_n), .Q(_04_));
  sg13g2_dfrbpq_1 k_q_reg (.CLK(_02_), .D(d_in), .RESET_B(rst_n), .Q(_05_));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(_03_), .D(d_in), .RESET_B(rst_n), .Q(_06_));
  sg13g2_buf_1 _12_ (.A(_04_), .X(r_out));
  sg13g2_buf_1 _13_ (.A(_05_), .X(k_out));
  sg13g2_buf_1 _14_ (.A(_06_), .X(w_out));
endmodule
