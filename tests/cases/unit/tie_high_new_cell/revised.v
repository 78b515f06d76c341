module tie_high_new_cell (clk, rst_n, t_in, u_in, t_out, u_out);
  input clk;
  input rst_n;
  input t_in;
  input u_in;
  output t_out;
  output u_out;
  wire _00_;

  sg13g2_tiehi _10_ (.L_HI(_00_));
  sg13g2_dfrbpq_1 t_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(t_out));
  sg13g2_dfrbpq_1 u_q_reg (.CLK(clk), .D(u_in), .RESET_B(rst_n), .Q(u_out));
endmodule
