module t6_dead_chain (clk, rst_n, hdr, key, match, tag);
  input clk;
  input rst_n;
  input [11:0] hdr;
  input [3:0] key;
  output match;
  output [3:0] tag;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;

  sg13g2_xor2_1 _10_ (.A(key[0]), .B(hdr[8]), .X(_00_));
  sg13g2_xor2_1 _11_ (.A(key[1]), .B(hdr[9]), .X(_01_));
  sg13g2_xor2_1 _12_ (.A(key[2]), .B(hdr[10]), .X(_02_));
  sg13g2_xor2_1 _13_ (.A(key[3]), .B(hdr[11]), .X(_03_));
  sg13g2_nor4_1 _14_ (.A(_00_), .B(_01_), .C(_02_), .D(_03_), .Y(_04_));
  sg13g2_dfrbpq_1 match_q_reg (.CLK(clk), .D(_04_), .RESET_B(rst_n), .Q(_05_));
  sg13g2_buf_1 _15_ (.A(_05_), .X(match));

  sg13g2_dfrbpq_1 tag_q_reg_0_ (.CLK(clk), .D(hdr[8]), .RESET_B(rst_n), .Q(_06_));
  sg13g2_dfrbpq_1 tag_q_reg_1_ (.CLK(clk), .D(hdr[9]), .RESET_B(rst_n), .Q(_07_));
  sg13g2_dfrbpq_1 tag_q_reg_2_ (.CLK(clk), .D(hdr[10]), .RESET_B(rst_n), .Q(_08_));
  sg13g2_dfrbpq_1 tag_q_reg_3_ (.CLK(clk), .D(hdr[11]), .RESET_B(rst_n), .Q(_09_));
  sg13g2_buf_1 _16_ (.A(_06_), .X(tag[0]));
  sg13g2_buf_1 _17_ (.A(_07_), .X(tag[1]));
  sg13g2_buf_1 _18_ (.A(_08_), .X(tag[2]));
  sg13g2_buf_1 _19_ (.A(_09_), .X(tag[3]));
endmodule
