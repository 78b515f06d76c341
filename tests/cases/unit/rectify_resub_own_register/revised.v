module rectify_resub_own_register (clk, rst_n, d, en, r, acc, par);
  input clk;
  input rst_n;
  input [5:0] d;
  input en;
  output [5:0] r;
  output acc;
  output par;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;

  sg13g2_dfrbpq_1 r_reg_0_ (.CLK(clk), .D(d[0]), .RESET_B(rst_n), .Q(r[0]));
  sg13g2_dfrbpq_1 r_reg_1_ (.CLK(clk), .D(d[1]), .RESET_B(rst_n), .Q(r[1]));
  sg13g2_dfrbpq_1 r_reg_2_ (.CLK(clk), .D(d[2]), .RESET_B(rst_n), .Q(r[2]));
  sg13g2_dfrbpq_1 r_reg_3_ (.CLK(clk), .D(d[3]), .RESET_B(rst_n), .Q(r[3]));
  sg13g2_dfrbpq_1 r_reg_4_ (.CLK(clk), .D(d[4]), .RESET_B(rst_n), .Q(r[4]));
  sg13g2_dfrbpq_1 r_reg_5_ (.CLK(clk), .D(d[5]), .RESET_B(rst_n), .Q(r[5]));

  sg13g2_xor2_1 _10_ (.A(r[1]), .B(r[2]), .X(_00_));
  sg13g2_xor2_1 _11_ (.A(r[4]), .B(r[5]), .X(_01_));
  sg13g2_xor2_1 _12_ (.A(r[3]), .B(_01_), .X(_02_));
  sg13g2_xnor2_1 _13_ (.A(_00_), .B(_02_), .Y(_03_));
  sg13g2_and3_1 _14_ (.A(r[0]), .B(en), .C(_03_), .X(_04_));
  sg13g2_dfrbpq_1 acc_q_reg (.CLK(clk), .D(_04_), .RESET_B(rst_n), .Q(acc));

  sg13g2_xor2_1 _15_ (.A(r[0]), .B(r[1]), .X(_05_));
  sg13g2_xor2_1 _16_ (.A(r[2]), .B(r[3]), .X(_06_));
  sg13g2_xor2_1 _17_ (.A(_05_), .B(_06_), .X(_07_));
  sg13g2_xor2_1 _18_ (.A(_07_), .B(_01_), .X(_08_));
  sg13g2_dfrbpq_1 par_q_reg (.CLK(clk), .D(_08_), .RESET_B(rst_n), .Q(par));
endmodule
