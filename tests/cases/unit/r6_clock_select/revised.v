module r6_clock_select (clk_a, clk_b, rst_n, sel, hold, din, dout, held);
  input clk_a;
  input clk_b;
  input rst_n;
  input sel;
  input hold;
  input [1:0] din;
  output [1:0] dout;
  output held;
  wire _00_;
  wire _01_;
  wire _02_;

  sg13g2_dfrbpq_1 sel_q_reg (.CLK(clk_a), .D(sel), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 hold_q_reg (.CLK(clk_a), .D(hold), .RESET_B(rst_n), .Q(held));
  sg13g2_nor2b_1 _10_ (.A(held), .B_N(_00_), .Y(_01_));
  sg13g2_mux2_1 _11_ (.A0(clk_a), .A1(clk_b), .S(_01_), .X(_02_));

  sg13g2_dfrbpq_1 eg_q_reg_0_ (.CLK(_02_), .D(din[0]), .RESET_B(rst_n), .Q(dout[0]));
  sg13g2_dfrbpq_1 eg_q_reg_1_ (.CLK(_02_), .D(din[1]), .RESET_B(rst_n), .Q(dout[1]));
endmodule
