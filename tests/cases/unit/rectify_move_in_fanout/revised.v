module rectify_move_in_fanout (clk, rst_n, valid, bank_sel, bank_alt, pending, ready, credit, din, data, hit);
  input clk;
  input rst_n;
  input valid;
  input bank_sel;
  input bank_alt;
  input pending;
  input ready;
  input credit;
  input [3:0] din;
  output [3:0] data;
  output hit;
  wire _00_;
  wire _01_;
  wire [3:0] _02_;

  sg13g2_and4_1 _10_ (.A(bank_alt), .B(valid), .C(ready), .D(credit), .X(_00_));
  sg13g2_mux2_1 _11_ (.A0(data[0]), .A1(din[0]), .S(_00_), .X(_02_[0]));
  sg13g2_mux2_1 _12_ (.A0(data[1]), .A1(din[1]), .S(_00_), .X(_02_[1]));
  sg13g2_mux2_1 _13_ (.A0(data[2]), .A1(din[2]), .S(_00_), .X(_02_[2]));
  sg13g2_mux2_1 _14_ (.A0(data[3]), .A1(din[3]), .S(_00_), .X(_02_[3]));
  sg13g2_dfrbpq_1 data_q_reg_0_ (.CLK(clk), .D(_02_[0]), .RESET_B(rst_n), .Q(data[0]));
  sg13g2_dfrbpq_1 data_q_reg_1_ (.CLK(clk), .D(_02_[1]), .RESET_B(rst_n), .Q(data[1]));
  sg13g2_dfrbpq_1 data_q_reg_2_ (.CLK(clk), .D(_02_[2]), .RESET_B(rst_n), .Q(data[2]));
  sg13g2_dfrbpq_1 data_q_reg_3_ (.CLK(clk), .D(_02_[3]), .RESET_B(rst_n), .Q(data[3]));
  sg13g2_and4_1 _15_ (.A(bank_sel), .B(valid), .C(ready), .D(credit), .X(_01_));
  sg13g2_dfrbpq_1 hit_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(hit));
endmodule
