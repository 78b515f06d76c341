module s5_inside_margin (clk, rst_n, a_in, c_in, s_out, z, a_use);
  input clk;
  input rst_n;
  input a_in;
  input c_in;
  output s_out;
  output z;
  output a_use;
  wire _00_;
  wire _01_;

  sg13g2_dfrbpq_1 a_q_reg (.CLK(clk), .D(a_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_inv_1 _10_ (.A(_00_), .Y(s_out));
  sg13g2_dfrbpq_1 a_use_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(a_use));
  sg13g2_dfrbpq_1 c_q_reg (.CLK(clk), .D(c_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_nand2b_1 _11_ (.A_N(_01_), .B(_00_), .Y(z));
endmodule
