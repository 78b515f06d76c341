module s1_reset_glitch (clk, rst_n, drop, k_in, din, dout, dropped, mix);
  input clk;
  input rst_n;
  input drop;
  input k_in;
  input [7:0] din;
  output [7:0] dout;
  output dropped;
  output mix;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;

  sg13g2_tiehi _10_ (.L_HI(_00_));
  sg13g2_dfrbpq_1 rst_sync_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(_01_));
  sg13g2_dfrbpq_1 drop_q_reg (.CLK(clk), .D(drop), .RESET_B(rst_n), .Q(dropped));
  sg13g2_dfrbpq_1 k_q_reg (.CLK(clk), .D(k_in), .RESET_B(rst_n), .Q(_02_));

  sg13g2_inv_1 _11_ (.A(_02_), .Y(_03_));
  sg13g2_a22oi_1 _12_ (.A1(_02_), .A2(_01_), .B1(_03_), .B2(_01_), .Y(_04_));
  sg13g2_dfrbpq_1 mix_q_reg (.CLK(clk), .D(_04_), .RESET_B(rst_n), .Q(mix));

  sg13g2_inv_1 _13_ (.A(_01_), .Y(_05_));
  sg13g2_nor2_1 _14_ (.A(dropped), .B(_05_), .Y(_06_));
  sg13g2_dfrbpq_1 eg_q_reg_0_ (.CLK(clk), .D(din[0]), .RESET_B(_06_), .Q(dout[0]));
  sg13g2_dfrbpq_1 eg_q_reg_1_ (.CLK(clk), .D(din[1]), .RESET_B(_06_), .Q(dout[1]));
  sg13g2_dfrbpq_1 eg_q_reg_2_ (.CLK(clk), .D(din[2]), .RESET_B(_06_), .Q(dout[2]));
  sg13g2_dfrbpq_1 eg_q_reg_3_ (.CLK(clk), .D(din[3]), .RESET_B(_06_), .Q(dout[3]));
  sg13g2_dfrbpq_1 eg_q_reg_4_ (.CLK(clk), .D(din[4]), .RESET_B(_06_), .Q(dout[4]));
  sg13g2_dfrbpq_1 eg_q_reg_5_ (.CLK(clk), .D(din[5]), .RESET_B(_06_), .Q(dout[5]));
  sg13g2_dfrbpq_1 eg_q_reg_6_ (.CLK(clk), .D(din[6]), .RESET_B(_06_), .Q(dout[6]));
  sg13g2_dfrbpq_1 eg_q_reg_7_ (.CLK(clk), .D(din[7]), .RESET_B(_06_), .Q(dout[7]));
endmodule
