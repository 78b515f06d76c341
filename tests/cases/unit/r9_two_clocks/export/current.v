module r9_two_clocks (rb_clk, eg_clk, rst_n, cfg_in, v_in, y_out);
  input rb_clk;
  input eg_clk;
  input rst_n;
  input cfg_in;
  input v_in;
  output y_out;
  wire eg_clk_l0;
  wire v;
  wire y_d;
  wire y_q;

  sg13g2_buf_1 u_ckbuf_eg (.A(eg_clk), .X(eg_clk_l0));
  sg13g2_buf_1 u_v_buf (.A(v_in), .X(v));
  sg13g2_and2_1 u_y (.A(cfg_in), .B(v), .X(y_d));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(eg_clk_l0), .D(y_d), .RESET_B(rst_n), .Q(y_q));
  sg13g2_buf_1 u_out (.A(y_q), .X(y_out));
endmodule
