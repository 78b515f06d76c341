module r1_named_register (clk, rst_n, req, mask, grant, busy, last);
  input clk;
  input rst_n;
  input [3:0] req;
  input [3:0] mask;
  output [3:0] grant;
  output busy;
  output last;
  wire [3:0] grant_d;
  wire [3:0] grant_q;
  wire any_grant;

  sg13g2_and2_1 u_grant_d_0 (.A(req[0]), .B(mask[0]), .X(grant_d[0]));
  sg13g2_and2_1 u_grant_d_1 (.A(req[1]), .B(mask[1]), .X(grant_d[1]));
  sg13g2_and2_1 u_grant_d_2 (.A(req[2]), .B(mask[2]), .X(grant_d[2]));
  sg13g2_and2_1 u_grant_d_3 (.A(req[3]), .B(mask[3]), .X(grant_d[3]));

  sg13g2_dfrbpq_1 grant_q_reg_0_ (.CLK(clk), .D(grant_d[0]), .RESET_B(rst_n), .Q(grant_q[0]));
  sg13g2_dfrbpq_1 grant_q_reg_1_ (.CLK(clk), .D(grant_d[1]), .RESET_B(rst_n), .Q(grant_q[1]));
  sg13g2_dfrbpq_1 grant_q_reg_2_ (.CLK(clk), .D(grant_d[2]), .RESET_B(rst_n), .Q(grant_q[2]));
  sg13g2_dfrbpq_1 grant_q_reg_3_ (.CLK(clk), .D(grant_d[3]), .RESET_B(rst_n), .Q(grant_q[3]));

  sg13g2_buf_1 u_grant_0 (.A(grant_q[0]), .X(grant[0]));
  sg13g2_buf_1 u_grant_1 (.A(grant_q[1]), .X(grant[1]));
  sg13g2_buf_1 u_grant_2 (.A(grant_q[2]), .X(grant[2]));
  sg13g2_buf_1 u_grant_3 (.A(grant_q[3]), .X(grant[3]));

  sg13g2_or4_1 u_any (.A(grant_q[0]), .B(grant_q[1]), .C(grant_q[2]), .D(grant_q[3]), .X(any_grant));
  sg13g2_dfrbpq_1 busy_q_reg (.CLK(clk), .D(any_grant), .RESET_B(rst_n), .Q(busy));
  sg13g2_dfrbpq_1 last_q_reg (.CLK(clk), .D(grant_q[3]), .RESET_B(rst_n), .Q(last));
endmodule
