module dont_touch_side_cell (clk, rst_n, a_in, b_in, s_in, r_out, t_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  input s_in;
  output r_out;
  output t_out;
  wire _00_;

  sg13g2_dfrbpq_1 t_q_reg (.CLK(clk), .D(b_in), .RESET_B(rst_n), .Q(t_out));
  sg13g2_and2_1 _10_ (.A(s_in), .B(a_in), .X(_00_));
  sg13g2_dfrbpq_1 r_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(r_out));
endmodule
