module r8_hold_in_margin (clk, rst_n, h_in, en_in, out_h, out_en);
  input clk;
  input rst_n;
  input h_in;
  input en_in;
  output out_h;
  output out_en;
  wire _00_;
  wire _01_;
  wire _02_;

  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk), .D(en_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_and2_1 _10_ (.A(h_in), .B(_00_), .X(_01_));
  sg13g2_dfrbpq_1 h_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(_02_));
  sg13g2_buf_1 _11_ (.A(_02_), .X(out_h));
  sg13g2_buf_1 _12_ (.A(_00_), .X(out_en));
endmodule
