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

  sg13g2_dfrbpq_1 tag_q_reg_0_ (.CLK(clk), .D(hdr[8]), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 tag_q_reg_1_ (.CLK(clk), .D(hdr[9]), .RESET_B(rst_n), .Q(_01_));
  sg13g2_dfrbpq_1 tag_q_reg_2_ (.CLK(clk), .D(hdr[10]), .RESET_B(rst_n), .Q(_02_));
  sg13g2_dfrbpq_1 tag_q_reg_3_ (.CLK(clk), .D(hdr[11]), .RESET_B(rst_n), .Q(_03_));
  sg13g2_buf_1 _10_ (.A(_00_), .X(tag[0]));
  sg13g2_buf_1 _11_ (.A(_01_), .X(tag[1]));
  sg13g2_buf_1 _12_ (.A(_02_), .X(tag[2]));
  sg13g2_buf_1 _13_ (.A(_03_), .X(tag[3]));
  sg13g2_and2_1 _14_ (.A(_00_), .B(_01_), .X(_04_));
  sg13g2_dfrbpq_1 match_q_reg (.CLK(clk), .D(_04_), .RESET_B(rst_n), .Q(_05_));
  sg13g2_buf_1 _15_ (.A(_05_), .X(match));
endmodule
