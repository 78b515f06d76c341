module r8_new_endpoint (clk, rst_n, a_in, late_in, out_a, out_hit);
  input clk;
  input rst_n;
  input a_in;
  input late_in;
  output out_a;
  output out_hit;
  wire _00_;
  wire _01_;
  wire _02_;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_buf_1 _10_ (.A(_00_), .X(out_a));
  sg13g2_and2_1 _11_ (.A(late_in), .B(_00_), .X(_01_));
  sg13g2_dfrbpq_1 hit_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(_02_));
  sg13g2_buf_1 _12_ (.A(_02_), .X(out_hit));
endmodule
