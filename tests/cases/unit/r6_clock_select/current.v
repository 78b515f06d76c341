module r6_clock_select (clk_a, clk_b, rst_n, sel, hold, din, dout, held);
  input clk_a;
  input clk_b;
  input rst_n;
  input sel;
  input hold;
  input [1:0] din;
  output [1:0] dout;
  output held;
  wire sel_q;
  wire clk_eg;

  sg13g2_dfrbpq_1 sel_q_reg (.CLK(clk_a), .D(sel), .RESET_B(rst_n), .Q(sel_q));
  sg13g2_dfrbpq_1 hold_q_reg (.CLK(clk_a), .D(hold), .RESET_B(rst_n), .Q(held));
  sg13g2_mux2_1 u_clk_mux (.A0(clk_a), .A1(clk_b), .S(sel_q), .X(clk_eg));

  sg13g2_dfrbpq_1 eg_q_reg_0_ (.CLK(clk_eg), .D(din[0]), .RESET_B(rst_n), .Q(dout[0]));
  sg13g2_dfrbpq_1 eg_q_reg_1_ (.CLK(clk_eg), .D(din[1]), .RESET_B(rst_n), .Q(dout[1]));
endmodule
