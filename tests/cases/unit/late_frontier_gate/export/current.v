module late_frontier_gate (clk, rst_n, a_in, b_in, d_in, mask_in, m0_out, m1_out, m2_out, m3_out, m4_out, m5_out,
    x_out, w_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  input d_in;
  input mask_in;
  output m0_out;
  output m1_out;
  output m2_out;
  output m3_out;
  output m4_out;
  output m5_out;
  output x_out;
  output w_out;
  wire par_late;
  wire par_h0;
  wire a;
  wire b;
  wire par;
  wire spare_lo;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(a));
  sg13g2_dfrbpq_1 b_q_reg (.CLK(clk), .D(b_in), .RESET_B(rst_n), .Q(b));
  sg13g2_xor2_1 u_par (.A(a), .B(b), .X(par));
  sg13g2_and2_1 u_mask_0 (.A(mask_in), .B(par), .X(m0_out));
  sg13g2_and2_1 u_mask_1 (.A(mask_in), .B(par), .X(m1_out));
  sg13g2_and2_1 u_mask_2 (.A(mask_in), .B(par), .X(m2_out));
  sg13g2_and2_1 u_mask_3 (.A(mask_in), .B(par), .X(m3_out));
  sg13g2_and2_1 u_mask_4 (.A(mask_in), .B(par), .X(m4_out));
  sg13g2_and2_1 u_mask_5 (.A(mask_in), .B(par), .X(m5_out));

  sg13g2_dlygate4sd3_1 u_hold_0 (.A(par), .X(par_h0));
  sg13g2_dlygate4sd3_1 u_hold_1 (.A(par_h0), .X(par_late));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(clk), .D(par_late), .RESET_B(rst_n), .Q(w_out));
  sg13g2_dfrbpq_1 x_q_reg (.CLK(clk), .D(d_in), .RESET_B(rst_n), .Q(x_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_xor2_1 spare_xor_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
