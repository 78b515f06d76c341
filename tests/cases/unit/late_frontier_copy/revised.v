module late_frontier_copy (clk, rst_n, sel_in, d_in, mask_in, m_out, x_out, w_out);
  input clk;
  input rst_n;
  input sel_in;
  input d_in;
  input mask_in;
  output m_out;
  output x_out;
  output w_out;
  wire _00_;
  wire _01_;

  sg13g2_dfrbpq_1 sel_q_reg (.CLK(clk), .D(sel_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_and2_1 _10_ (.A(mask_in), .B(_00_), .X(m_out));
  sg13g2_and2_1 _11_ (.A(d_in), .B(_00_), .X(_01_));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(w_out));
  sg13g2_dfrbpq_1 x_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(x_out));
endmodule
