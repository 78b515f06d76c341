module s1_reset_glitch (clk, rst_n, drop, k_in, din, dout, dropped, mix);
  input clk;
  input rst_n;
  input drop;
  input k_in;
  input [7:0] din;
  output [7:0] dout;
  output dropped;
  output mix;
  wire tie_hi;
  wire rst_sync_n;
  wire rst_eg_n;
  wire k_q;
  wire k_n;
  wire mix_n;

  sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));
  sg13g2_dfrbpq_1 rst_sync_q_reg (.CLK(clk), .D(tie_hi), .RESET_B(rst_n), .Q(rst_sync_n));
  sg13g2_dfrbpq_1 drop_q_reg (.CLK(clk), .D(drop), .RESET_B(rst_n), .Q(dropped));
  sg13g2_dfrbpq_1 k_q_reg (.CLK(clk), .D(k_in), .RESET_B(rst_n), .Q(k_q));

  sg13g2_inv_1 u_k_n (.A(k_q), .Y(k_n));
  sg13g2_a22oi_1 u_mix (.A1(k_q), .A2(rst_sync_n), .B1(k_n), .B2(rst_sync_n), .Y(mix_n));
  sg13g2_dfrbpq_1 mix_q_reg (.CLK(clk), .D(mix_n), .RESET_B(rst_n), .Q(mix));

  sg13g2_buf_1 u_rst_eg (.A(rst_sync_n), .X(rst_eg_n));
  sg13g2_dfrbpq_1 eg_q_reg_0_ (.CLK(clk), .D(din[0]), .RESET_B(rst_eg_n), .Q(dout[0]));
  sg13g2_dfrbpq_1 eg_q_reg_1_ (.CLK(clk), .D(din[1]), .RESET_B(rst_eg_n), .Q(dout[1]));
  sg13g2_dfrbpq_1 eg_q_reg_2_ (.CLK(clk), .D(din[2]), .RESET_B(rst_eg_n), .Q(dout[2]));
  sg13g2_dfrbpq_1 eg_q_reg_3_ (.CLK(clk), .D(din[3]), .RESET_B(rst_eg_n), .Q(dout[3]));
  sg13g2_dfrbpq_1 eg_q_reg_4_ (.CLK(clk), .D(din[4]), .RESET_B(rst_eg_n), .Q(dout[4]));
  sg13g2_dfrbpq_1 eg_q_reg_5_ (.CLK(clk), .D(din[5]), .RESET_B(rst_eg_n), .Q(dout[5]));
  sg13g2_dfrbpq_1 eg_q_reg_6_ (.CLK(clk), .D(din[6]), .RESET_B(rst_eg_n), .Q(dout[6]));
  sg13g2_dfrbpq_1 eg_q_reg_7_ (.CLK(clk), .D(din[7]), .RESET_B(rst_eg_n), .Q(dout[7]));
endmodule
