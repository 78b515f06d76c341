module r9_two_clocks (rb_clk, eg_clk, rst_n, cfg_in, v_in, y_out);
  input rb_clk;
  input eg_clk;
  input rst_n;
  input cfg_in;
  input v_in;
  output y_out;
  wire _00_;
  wire _01_;

  sg13g2_and2_1 _10_ (.A(cfg_in), .B(v_in), .X(_00_));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(eg_clk), .D(_00_), .RESET_B(rst_n), .Q(_01_));
  sg13g2_buf_1 _11_ (.A(_01_), .X(y_out));
endmodule
