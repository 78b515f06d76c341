module advisory_capacitance (clk, rst_n, p_in, q_in, en_in, out_e, out_en);
  input clk;
  input rst_n;
  input p_in;
  input q_in;
  input en_in;
  output out_e;
  output out_en;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;

  sg13g2_dfrbpq_1 q_q_reg (.CLK(clk), .D(q_in), .RESET_B(rst_n), .Q(_00_));
  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk), .D(en_in), .RESET_B(rst_n), .Q(_01_));
  sg13g2_xor2_1 _10_ (.A(p_in), .B(_00_), .X(_02_));
  sg13g2_and2_1 _11_ (.A(_02_), .B(_01_), .X(_03_));
  sg13g2_dfrbpq_1 e_q_reg (.CLK(clk), .D(_03_), .RESET_B(rst_n), .Q(_04_));
  sg13g2_buf_1 _12_ (.A(_04_), .X(out_e));
  sg13g2_buf_1 _13_ (.A(_01_), .X(out_en));
endmodule
