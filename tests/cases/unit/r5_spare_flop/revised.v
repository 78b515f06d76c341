module r5_spare_flop (clk, rst_n, a_in, b_in, flag_a, flag_b);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  output flag_a;
  output flag_b;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk), .D(b_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_or2_1 _10_ (.A(_00_), .B(flag_a), .X(_02_));
  sg13g2_dfrbpq_1 seen_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(flag_a));
  sg13g2_tiehi _11_ (.L_HI(_03_));
  sg13g2_dfrbpq_1 last_q_reg (.CLK(clk), .D(_01_), .RESET_B(_03_), .Q(flag_b));
endmodule
