module r7_full_leaf (clk, rst_n, din, flag);
  input clk;
  input rst_n;
  input din;
  output flag;
  wire [7:0] s_q;
  wire _00_;

  sg13g2_dfrbpq_1 s_q_reg_0_ (.CLK(clk), .D(din), .RESET_B(rst_n), .Q(s_q[0]));
  sg13g2_dfrbpq_1 s_q_reg_1_ (.CLK(clk), .D(s_q[0]), .RESET_B(rst_n), .Q(s_q[1]));
  sg13g2_dfrbpq_1 s_q_reg_2_ (.CLK(clk), .D(s_q[1]), .RESET_B(rst_n), .Q(s_q[2]));
  sg13g2_dfrbpq_1 s_q_reg_3_ (.CLK(clk), .D(s_q[2]), .RESET_B(rst_n), .Q(s_q[3]));
  sg13g2_dfrbpq_1 s_q_reg_4_ (.CLK(clk), .D(s_q[3]), .RESET_B(rst_n), .Q(s_q[4]));
  sg13g2_dfrbpq_1 s_q_reg_5_ (.CLK(clk), .D(s_q[4]), .RESET_B(rst_n), .Q(s_q[5]));
  sg13g2_dfrbpq_1 s_q_reg_6_ (.CLK(clk), .D(s_q[5]), .RESET_B(rst_n), .Q(s_q[6]));
  sg13g2_dfrbpq_1 s_q_reg_7_ (.CLK(clk), .D(s_q[6]), .RESET_B(rst_n), .Q(s_q[7]));
  sg13g2_dfrbpq_1 tail_q_reg (.CLK(clk), .D(s_q[7]), .RESET_B(rst_n), .Q(_00_));
  sg13g2_buf_1 _10_ (.A(_00_), .X(flag));
endmodule
