module failing_endpoint_gain (clk, rst_n, p_in, q_in, en_in, x_in, out_e, out_en, w0_out, w1_out, w2_out, w3_out);
  input clk;
  input rst_n;
  input p_in;
  input q_in;
  input en_in;
  input x_in;
  output out_e;
  output out_en;
  output w0_out;
  output w1_out;
  output w2_out;
  output w3_out;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _04_;

  sg13g2_dfrbpq_1 q_q_reg (.CLK(clk), .D(q_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk), .D(en_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_xor2_1 _10_ (.A(p_in), .B(_00_), .X(_02_));
  sg13g2_dfrbpq_1 e_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(_04_));
  sg13g2_buf_1 _12_ (.A(_04_), .X(out_e));
  sg13g2_buf_1 _13_ (.A(_01_), .X(out_en));
  sg13g2_dfrbpq_1 w0_q_reg (.CLK(clk), .D(x_in), .RESET_B(rst_n), .Q(w0_out));
  sg13g2_dfrbpq_1 w1_q_reg (.CLK(clk), .D(x_in), .RESET_B(rst_n), .Q(w1_out));
  sg13g2_dfrbpq_1 w2_q_reg (.CLK(clk), .D(x_in), .RESET_B(rst_n), .Q(w2_out));
  sg13g2_dfrbpq_1 w3_q_reg (.CLK(clk), .D(x_in), .RESET_B(rst_n), .Q(w3_out));
endmodule
