module rectify_resub_own_register (clk, rst_n, d, en, r, acc, par);
  input clk;
  input rst_n;
  input [5:0] d;
  input en;
  output [5:0] r;
  output acc;
  output par;
  wire r01;
  wire r23;
  wire r45;
  wire r0123;
  wire parity;
  wire acc_d;

  sg13g2_dfrbpq_1 r_reg_0_ (.CLK(clk), .D(d[0]), .RESET_B(rst_n), .Q(r[0]));
  sg13g2_dfrbpq_1 r_reg_1_ (.CLK(clk), .D(d[1]), .RESET_B(rst_n), .Q(r[1]));
  sg13g2_dfrbpq_1 r_reg_2_ (.CLK(clk), .D(d[2]), .RESET_B(rst_n), .Q(r[2]));
  sg13g2_dfrbpq_1 r_reg_3_ (.CLK(clk), .D(d[3]), .RESET_B(rst_n), .Q(r[3]));
  sg13g2_dfrbpq_1 r_reg_4_ (.CLK(clk), .D(d[4]), .RESET_B(rst_n), .Q(r[4]));
  sg13g2_dfrbpq_1 r_reg_5_ (.CLK(clk), .D(d[5]), .RESET_B(rst_n), .Q(r[5]));

  sg13g2_xor2_1 u_x01 (.A(r[0]), .B(r[1]), .X(r01));
  sg13g2_xor2_1 u_x23 (.A(r[2]), .B(r[3]), .X(r23));
  sg13g2_xor2_1 u_x45 (.A(r[4]), .B(r[5]), .X(r45));
  sg13g2_xor2_1 u_x0123 (.A(r01), .B(r23), .X(r0123));
  sg13g2_xor2_1 u_parity (.A(r0123), .B(r45), .X(parity));
  sg13g2_and2_1 u_acc (.A(parity), .B(en), .X(acc_d));
  sg13g2_dfrbpq_1 acc_q_reg (.CLK(clk), .D(acc_d), .RESET_B(rst_n), .Q(acc));
  sg13g2_dfrbpq_1 par_q_reg (.CLK(clk), .D(parity), .RESET_B(rst_n), .Q(par));
endmodule
