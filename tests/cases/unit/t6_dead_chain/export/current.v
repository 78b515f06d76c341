module t6_dead_chain (clk, rst_n, hdr, key, match, tag);
  input clk;
  input rst_n;
  input [11:0] hdr;
  input [3:0] key;
  output match;
  output [3:0] tag;
  wire [3:0] eq;
  wire [3:0] tag_q;
  wire match_d;
  wire match_q;
  wire spare_lo;

  sg13g2_xnor2_1 u_eq_0 (.A(hdr[4]), .B(key[0]), .Y(eq[0]));
  sg13g2_xnor2_1 u_eq_1 (.A(hdr[5]), .B(key[1]), .Y(eq[1]));
  sg13g2_xnor2_1 u_eq_2 (.A(hdr[6]), .B(key[2]), .Y(eq[2]));
  sg13g2_xnor2_1 u_eq_3 (.A(hdr[7]), .B(key[3]), .Y(eq[3]));
  sg13g2_and4_1 u_match (.A(eq[0]), .B(eq[1]), .C(eq[2]), .D(eq[3]), .X(match_d));
  sg13g2_dfrbpq_1 match_q_reg (.CLK(clk), .D(match_d), .RESET_B(rst_n), .Q(match_q));
  sg13g2_buf_1 u_match_out (.A(match_q), .X(match));

  sg13g2_dfrbpq_1 tag_q_reg_0_ (.CLK(clk), .D(hdr[8]), .RESET_B(rst_n), .Q(tag_q[0]));
  sg13g2_dfrbpq_1 tag_q_reg_1_ (.CLK(clk), .D(hdr[9]), .RESET_B(rst_n), .Q(tag_q[1]));
  sg13g2_dfrbpq_1 tag_q_reg_2_ (.CLK(clk), .D(hdr[10]), .RESET_B(rst_n), .Q(tag_q[2]));
  sg13g2_dfrbpq_1 tag_q_reg_3_ (.CLK(clk), .D(hdr[11]), .RESET_B(rst_n), .Q(tag_q[3]));
  sg13g2_buf_1 u_tag_out_0 (.A(tag_q[0]), .X(tag[0]));
  sg13g2_buf_1 u_tag_out_1 (.A(tag_q[1]), .X(tag[1]));
  sg13g2_buf_1 u_tag_out_2 (.A(tag_q[2]), .X(tag[2]));
  sg13g2_buf_1 u_tag_out_3 (.A(tag_q[3]), .X(tag[3]));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
