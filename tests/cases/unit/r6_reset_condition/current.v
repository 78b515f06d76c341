module r6_reset_condition (clk, rst_n, drop, din, dout, dropped);
  input clk;
  input rst_n;
  input drop;
  input [3:0] din;
  output [3:0] dout;
  output dropped;
  wire tie_hi;
  wire rst_sync_n;
  wire rst_eg_n;

  sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));
  sg13g2_dfrbpq_1 rst_sync_q_reg (.CLK(clk), .D(tie_hi), .RESET_B(rst_n), .Q(rst_sync_n));
  sg13g2_dfrbpq_1 drop_q_reg (.CLK(clk), .D(drop), .RESET_B(rst_n), .Q(dropped));
  sg13g2_buf_1 u_rst_eg (.A(rst_sync_n), .X(rst_eg_n));

  sg13g2_dfrbpq_1 eg_q_reg_0_ (.CLK(clk), .D(din[0]), .RESET_B(rst_eg_n), .Q(dout[0]));
  sg13g2_dfrbpq_1 eg_q_reg_1_ (.CLK(clk), .D(din[1]), .RESET_B(rst_eg_n), .Q(dout[1]));
  sg13g2_dfrbpq_1 eg_q_reg_2_ (.CLK(clk), .D(din[2]), .RESET_B(rst_eg_n), .Q(dout[2]));
  sg13g2_dfrbpq_1 eg_q_reg_3_ (.CLK(clk), .D(din[3]), .RESET_B(rst_eg_n), .Q(dout[3]));
endmodule
