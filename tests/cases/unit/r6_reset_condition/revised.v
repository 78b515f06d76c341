module r6_reset_condition (clk, rst_n, drop, din, dout, dropped);
  input clk;
  input rst_n;
  input drop;
  input [3:0] din;
  output [3:0] dout;
  output dropped;
  wire _00_;
  wire _01_;
  wire _02_;

  sg13g2_tiehi _10_ (.L_HI(_00_));
  sg13g2_dfrbpq_1 rst_sync_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(_01_));
  sg13g2_dfrbpq_1 drop_q_reg (.CLK(clk), .D(drop), .RESET_B(rst_n), .Q(dropped));
  sg13g2_nor2b_1 _11_ (.A(dropped), .B_N(_01_), .Y(_02_));

  sg13g2_dfrbpq_1 eg_q_reg_0_ (.CLK(clk), .D(din[0]), .RESET_B(_02_), .Q(dout[0]));
  sg13g2_dfrbpq_1 eg_q_reg_1_ (.CLK(clk), .D(din[1]), .RESET_B(_02_), .Q(dout[1]));
  sg13g2_dfrbpq_1 eg_q_reg_2_ (.CLK(clk), .D(din[2]), .RESET_B(_02_), .Q(dout[2]));
  sg13g2_dfrbpq_1 eg_q_reg_3_ (.CLK(clk), .D(din[3]), .RESET_B(_02_), .Q(dout[3]));
endmodule
