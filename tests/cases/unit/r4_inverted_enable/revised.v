module r4_inverted_enable (clk, rst_n, valid, full, din, dout);
  input clk;
  input rst_n;
  input valid;
  input full;
  input [7:0] din;
  output [7:0] dout;
  wire _00_;
  wire [7:0] _01_;

  sg13g2_nand2_1 _20_ (.A(valid), .B(full), .Y(_00_));
  sg13g2_mux2_1 _21_ (.A0(din[0]), .A1(dout[0]), .S(_00_), .X(_01_[0]));
  sg13g2_mux2_1 _22_ (.A0(din[1]), .A1(dout[1]), .S(_00_), .X(_01_[1]));
  sg13g2_mux2_1 _23_ (.A0(din[2]), .A1(dout[2]), .S(_00_), .X(_01_[2]));
  sg13g2_mux2_1 _24_ (.A0(din[3]), .A1(dout[3]), .S(_00_), .X(_01_[3]));
  sg13g2_mux2_1 _25_ (.A0(din[4]), .A1(dout[4]), .S(_00_), .X(_01_[4]));
  sg13g2_mux2_1 _26_ (.A0(din[5]), .A1(dout[5]), .S(_00_), .X(_01_[5]));
  sg13g2_mux2_1 _27_ (.A0(din[6]), .A1(dout[6]), .S(_00_), .X(_01_[6]));
  sg13g2_mux2_1 _28_ (.A0(din[7]), .A1(dout[7]), .S(_00_), .X(_01_[7]));
  sg13g2_dfrbpq_1 data_q_reg_0_ (.CLK(clk), .D(_01_[0]), .RESET_B(rst_n), .Q(dout[0]));
  sg13g2_dfrbpq_1 data_q_reg_1_ (.CLK(clk), .D(_01_[1]), .RESET_B(rst_n), .Q(dout[1]));
  sg13g2_dfrbpq_1 data_q_reg_2_ (.CLK(clk), .D(_01_[2]), .RESET_B(rst_n), .Q(dout[2]));
  sg13g2_dfrbpq_1 data_q_reg_3_ (.CLK(clk), .D(_01_[3]), .RESET_B(rst_n), .Q(dout[3]));
  sg13g2_dfrbpq_1 data_q_reg_4_ (.CLK(clk), .D(_01_[4]), .RESET_B(rst_n), .Q(dout[4]));
  sg13g2_dfrbpq_1 data_q_reg_5_ (.CLK(clk), .D(_01_[5]), .RESET_B(rst_n), .Q(dout[5]));
  sg13g2_dfrbpq_1 data_q_reg_6_ (.CLK(clk), .D(_01_[6]), .RESET_B(rst_n), .Q(dout[6]));
  sg13g2_dfrbpq_1 data_q_reg_7_ (.CLK(clk), .D(_01_[7]), .RESET_B(rst_n), .Q(dout[7]));
endmodule
