module reroute_sink (clk, rst_n, a_in, b_in, n_out, f_out, t_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  output n_out;
  output f_out;
  output t_out;
  wire src_q;
  wire line;

  sg13g2_dfrbpq_1 src_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(src_q));
  sg13g2_buf_4 u_drv (.A(src_q), .X(line));
  sg13g2_dfrbpq_1 near_reg (.CLK(clk), .D(line), .RESET_B(rst_n), .Q(n_out));
  sg13g2_dfrbpq_1 far_reg (.CLK(clk), .D(line), .RESET_B(rst_n), .Q(f_out));
  sg13g2_buf_1 u_tap (.A(b_in), .X(t_out));
endmodule
