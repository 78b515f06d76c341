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
  wire len_d;
  wire pad_d;
  wire tail_odd;
  wire tail_d;

  sg13g2_mux2_1 u_len_mux (.A0(len_q), .A1(len_in), .S(hdr_load), .X(len_d));
  sg13g2_dfrbpq_1 len_q_reg (.CLK(clk), .D(len_d), .RESET_B(rst_n), .Q(len_q));
  sg13g2_mux2_1 u_pad_mux (.A0(pad), .A1(pad_in), .S(hdr_load), .X(pad_d));
  sg13g2_dfrbpq_1 pad_q_reg (.CLK(clk), .D(pad_d), .RESET_B(rst_n), .Q(pad));

  sg13g2_xor2_1 u_tail_x (.A(len_q), .B(pad), .X(tail_odd));
  sg13g2_nor2b_1 u_tail (.A(abort), .B_N(tail_odd), .Y(tail_d));
  sg13g2_dfrbpq_1 tail_q_reg (.CLK(clk), .D(tail_d), .RESET_B(rst_n), .Q(tail));
endmodule
