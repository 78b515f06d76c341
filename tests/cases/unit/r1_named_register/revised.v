module r1_named_register (clk, rst_n, req, mask, grant, busy, last);
  input clk;
  input rst_n;
  input [3:0] req;
  input [3:0] mask;
  output [3:0] grant;
  output busy;
  output last;
  wire [3:0] grant_q;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;

  sg13g2_and2_1 _10_ (.A(req[0]), .B(mask[0]), .X(_00_));
  sg13g2_and2_1 _11_ (.A(req[1]), .B(mask[1]), .X(_01_));
  sg13g2_and2_1 _12_ (.A(req[2]), .B(mask[2]), .X(_02_));
  sg13g2_or2_1 _13_ (.A(req[3]), .B(mask[3]), .X(_03_));

  sg13g2_dfrbpq_1 grant_q_reg_0_ (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(grant_q[0]));
  sg13g2_dfrbpq_1 grant_q_reg_1_ (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(grant_q[1]));
  sg13g2_dfrbpq_1 grant_q_reg_2_ (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(grant_q[2]));
  sg13g2_dfrbpq_1 grant_q_reg_3_ (.CLK(clk), .D(_03_), .RESET_B(rst_n), .Q(grant_q[3]));

  sg13g2_buf_2 _14_ (.A(grant_q[0]), .X(grant[0]));
  sg13g2_buf_2 _15_ (.A(grant_q[1]), .X(grant[1]));
  sg13g2_buf_2 _16_ (.A(grant_q[2]), .X(grant[2]));
  sg13g2_buf_2 _17_ (.A(grant_q[3]), .X(grant[3]));

  sg13g2_nor4_1 _18_ (.A(grant_q[0]), .B(grant_q[1]), .C(grant_q[2]), .D(grant_q[3]), .Y(_04_));
  sg13g2_dfrbpq_1 busy_q_reg (.CLK(clk), .D(_05_), .RESET_B(rst_n), .Q(busy));
  sg13g2_inv_1 _19_ (.A(_04_), .Y(_05_));
  sg13g2_dfrbpq_1 last_q_reg (.CLK(clk), .D(grant_q[3]), .RESET_B(rst_n), .Q(last));
endmodule
