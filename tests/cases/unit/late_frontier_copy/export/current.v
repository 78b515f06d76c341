module late_frontier_copy (clk, rst_n, sel_in, d_in, mask_in, m_out, x_out, w_out);
  input clk;
  input rst_n;
  input sel_in;
  input d_in;
  input mask_in;
  output m_out;
  output x_out;
  output w_out;
  wire sel_late;
  wire sel_h0;
  wire sel;
  wire spare_lo;

  sg13g2_dfrbpq_1 sel_q_reg (.CLK(clk), .D(sel_in), .RESET_B(rst_n), .Q(sel));
  sg13g2_and2_1 u_mask (.A(mask_in), .B(sel), .X(m_out));

  sg13g2_dlygate4sd3_1 u_hold_0 (.A(sel), .X(sel_h0));
  sg13g2_dlygate4sd3_1 u_hold_1 (.A(sel_h0), .X(sel_late));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(clk), .D(sel_late), .RESET_B(rst_n), .Q(w_out));
  sg13g2_dfrbpq_1 x_q_reg (.CLK(clk), .D(d_in), .RESET_B(rst_n), .Q(x_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
