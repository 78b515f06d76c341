module rectify_constant_first (clk, rst_n, hdr_load, len_in, pad_in, abort, tail, pad);
  input clk;
  input rst_n;
  input hdr_load;
  input len_in;
  input pad_in;
  input abort;
  output tail;
  output pad;
  wire len_q;
  wire _00_;
  wire _01_;
  wire _02_;

  sg13g2_mux2_1 _10_ (.A0(len_q), .A1(len_in), .S(hdr_load), .X(_00_));
  sg13g2_dfrbpq_1 len_q_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(len_q));
  sg13g2_mux2_1 _11_ (.A0(pad), .A1(pad_in), .S(hdr_load), .X(_01_));
  sg13g2_dfrbpq_1 pad_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(pad));

  sg13g2_nor2b_1 _12_ (.A(abort), .B_N(len_q), .Y(_02_));
  sg13g2_dfrbpq_1 tail_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(tail));
endmodule
