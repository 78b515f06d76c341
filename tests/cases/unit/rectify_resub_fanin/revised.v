module rectify_resub_fanin (clk, rst_n, req, odd, odd_in, tag_in, rsp_tag, acc, tag);
  input clk;
  input rst_n;
  input req;
  output odd;
  input odd_in;
  input [3:0] tag_in;
  input [3:0] rsp_tag;
  output acc;
  output [3:0] tag;
  wire _00_;
  wire [3:0] _01_;
  wire [3:1] _02_;
  wire _03_;
  wire _04_;

  sg13g2_mux2_1 _10_ (.A0(odd), .A1(odd_in), .S(req), .X(_00_));
  sg13g2_dfrbpq_1 odd_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(odd));
  sg13g2_mux2_1 _11_ (.A0(tag[0]), .A1(tag_in[0]), .S(req), .X(_01_[0]));
  sg13g2_mux2_1 _12_ (.A0(tag[1]), .A1(tag_in[1]), .S(req), .X(_01_[1]));
  sg13g2_mux2_1 _13_ (.A0(tag[2]), .A1(tag_in[2]), .S(req), .X(_01_[2]));
  sg13g2_mux2_1 _14_ (.A0(tag[3]), .A1(tag_in[3]), .S(req), .X(_01_[3]));
  sg13g2_dfrbpq_1 tag_q_reg_0_ (.CLK(clk), .D(_01_[0]), .RESET_B(rst_n), .Q(tag[0]));
  sg13g2_dfrbpq_1 tag_q_reg_1_ (.CLK(clk), .D(_01_[1]), .RESET_B(rst_n), .Q(tag[1]));
  sg13g2_dfrbpq_1 tag_q_reg_2_ (.CLK(clk), .D(_01_[2]), .RESET_B(rst_n), .Q(tag[2]));
  sg13g2_dfrbpq_1 tag_q_reg_3_ (.CLK(clk), .D(_01_[3]), .RESET_B(rst_n), .Q(tag[3]));

  sg13g2_xnor2_1 _15_ (.A(rsp_tag[1]), .B(tag[1]), .Y(_02_[1]));
  sg13g2_xnor2_1 _16_ (.A(rsp_tag[2]), .B(tag[2]), .Y(_02_[2]));
  sg13g2_xnor2_1 _17_ (.A(rsp_tag[3]), .B(tag[3]), .Y(_02_[3]));
  sg13g2_and3_1 _18_ (.A(_02_[1]), .B(_02_[2]), .C(_02_[3]), .X(_03_));
  sg13g2_and4_1 _19_ (.A(rsp_tag[0]), .B(tag[0]), .C(odd), .D(_03_), .X(_04_));
  sg13g2_dfrbpq_1 acc_q_reg (.CLK(clk), .D(_04_), .RESET_B(rst_n), .Q(acc));
endmodule
