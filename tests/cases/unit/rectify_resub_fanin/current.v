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
  wire odd_d;
  wire [3:0] tag_d;
  wire [3:0] tag_eq;
  wire hit;
  wire ph_ok;
  wire acc_d;

  sg13g2_mux2_1 u_odd_mux (.A0(odd), .A1(odd_in), .S(req), .X(odd_d));
  sg13g2_dfrbpq_1 odd_q_reg (.CLK(clk), .D(odd_d), .RESET_B(rst_n), .Q(odd));
  sg13g2_mux2_1 u_tag_mux_0 (.A0(tag[0]), .A1(tag_in[0]), .S(req), .X(tag_d[0]));
  sg13g2_mux2_1 u_tag_mux_1 (.A0(tag[1]), .A1(tag_in[1]), .S(req), .X(tag_d[1]));
  sg13g2_mux2_1 u_tag_mux_2 (.A0(tag[2]), .A1(tag_in[2]), .S(req), .X(tag_d[2]));
  sg13g2_mux2_1 u_tag_mux_3 (.A0(tag[3]), .A1(tag_in[3]), .S(req), .X(tag_d[3]));
  sg13g2_dfrbpq_1 tag_q_reg_0_ (.CLK(clk), .D(tag_d[0]), .RESET_B(rst_n), .Q(tag[0]));
  sg13g2_dfrbpq_1 tag_q_reg_1_ (.CLK(clk), .D(tag_d[1]), .RESET_B(rst_n), .Q(tag[1]));
  sg13g2_dfrbpq_1 tag_q_reg_2_ (.CLK(clk), .D(tag_d[2]), .RESET_B(rst_n), .Q(tag[2]));
  sg13g2_dfrbpq_1 tag_q_reg_3_ (.CLK(clk), .D(tag_d[3]), .RESET_B(rst_n), .Q(tag[3]));

  sg13g2_xnor2_1 u_cmp_0 (.A(rsp_tag[0]), .B(tag[0]), .Y(tag_eq[0]));
  sg13g2_xnor2_1 u_cmp_1 (.A(rsp_tag[1]), .B(tag[1]), .Y(tag_eq[1]));
  sg13g2_xnor2_1 u_cmp_2 (.A(rsp_tag[2]), .B(tag[2]), .Y(tag_eq[2]));
  sg13g2_xnor2_1 u_cmp_3 (.A(rsp_tag[3]), .B(tag[3]), .Y(tag_eq[3]));
  sg13g2_and4_1 u_hit (.A(tag_eq[0]), .B(tag_eq[1]), .C(tag_eq[2]), .D(tag_eq[3]), .X(hit));
  sg13g2_xnor2_1 u_ph (.A(odd), .B(tag[0]), .Y(ph_ok));
  sg13g2_and2_1 u_acc (.A(hit), .B(ph_ok), .X(acc_d));
  sg13g2_dfrbpq_1 acc_q_reg (.CLK(clk), .D(acc_d), .RESET_B(rst_n), .Q(acc));
endmodule
