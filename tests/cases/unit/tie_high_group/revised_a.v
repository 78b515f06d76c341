module tie_high_group (clk, rst_n, sel, d_in, a_in, r_out, l0_out, l1_out, a_out);
  input clk;
  input rst_n;
  input sel;
  input d_in;
  input a_in;
  output r_out;
  output l0_out;
  output l1_out;
  output a_out;
  wire _00_;
  wire _01_;
  wire _02_;

  sg13g2_dfrbpq_1 r_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(r_out));
  sg13g2_inv_1 _10_ (.A(r_out), .Y(_00_));
  sg13g2_mux2_1 _11_ (.A0(_00_), .A1(d_in), .S(sel), .X(_01_));
  sg13g2_tiehi _12_ (.L_HI(_02_));
  sg13g2_dfrbpq_1 l0_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(l0_out));
  sg13g2_dfrbpq_1 l1_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(l1_out));
  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(a_out));
endmodule
