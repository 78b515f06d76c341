module rectify_shared_sink (clk, rst_n, hdr_load, len_in, hdr_valid, fwd_en, word_count, last, zero_len, len_parity, fwd_len);
  input clk;
  input rst_n;
  input hdr_load;
  input [3:0] len_in;
  input hdr_valid;
  input fwd_en;
  input [3:0] word_count;
  output last;
  output zero_len;
  output len_parity;
  output [3:0] fwd_len;
  wire [3:0] len_q;
  wire [3:0] len_d;
  wire [3:0] fwd_d;
  wire len_q3_buf;
  wire [3:0] len_eq;
  wire len_match;
  wire last_d;
  wire len_nz;
  wire zero_d;
  wire par_12;
  wire par_lo;
  wire par_d;

  sg13g2_mux2_1 u_len_mux_0 (.A0(len_q[0]), .A1(len_in[0]), .S(hdr_load), .X(len_d[0]));
  sg13g2_mux2_1 u_len_mux_1 (.A0(len_q[1]), .A1(len_in[1]), .S(hdr_load), .X(len_d[1]));
  sg13g2_mux2_1 u_len_mux_2 (.A0(len_q[2]), .A1(len_in[2]), .S(hdr_load), .X(len_d[2]));
  sg13g2_mux2_1 u_len_mux_3 (.A0(len_q[3]), .A1(len_in[3]), .S(hdr_load), .X(len_d[3]));
  sg13g2_dfrbpq_1 len_q_reg_0_ (.CLK(clk), .D(len_d[0]), .RESET_B(rst_n), .Q(len_q[0]));
  sg13g2_dfrbpq_1 len_q_reg_1_ (.CLK(clk), .D(len_d[1]), .RESET_B(rst_n), .Q(len_q[1]));
  sg13g2_dfrbpq_1 len_q_reg_2_ (.CLK(clk), .D(len_d[2]), .RESET_B(rst_n), .Q(len_q[2]));
  sg13g2_dfrbpq_1 len_q_reg_3_ (.CLK(clk), .D(len_d[3]), .RESET_B(rst_n), .Q(len_q[3]));

  sg13g2_buf_2 u_len3_buf (.A(len_q[3]), .X(len_q3_buf));
  sg13g2_mux2_1 u_fwd_mux_0 (.A0(fwd_len[0]), .A1(len_q[0]), .S(fwd_en), .X(fwd_d[0]));
  sg13g2_mux2_1 u_fwd_mux_1 (.A0(fwd_len[1]), .A1(len_q[1]), .S(fwd_en), .X(fwd_d[1]));
  sg13g2_mux2_1 u_fwd_mux_2 (.A0(fwd_len[2]), .A1(len_q[2]), .S(fwd_en), .X(fwd_d[2]));
  sg13g2_mux2_1 u_fwd_mux_3 (.A0(fwd_len[3]), .A1(len_q3_buf), .S(fwd_en), .X(fwd_d[3]));
  sg13g2_dfrbpq_1 fwd_q_reg_0_ (.CLK(clk), .D(fwd_d[0]), .RESET_B(rst_n), .Q(fwd_len[0]));
  sg13g2_dfrbpq_1 fwd_q_reg_1_ (.CLK(clk), .D(fwd_d[1]), .RESET_B(rst_n), .Q(fwd_len[1]));
  sg13g2_dfrbpq_1 fwd_q_reg_2_ (.CLK(clk), .D(fwd_d[2]), .RESET_B(rst_n), .Q(fwd_len[2]));
  sg13g2_dfrbpq_1 fwd_q_reg_3_ (.CLK(clk), .D(fwd_d[3]), .RESET_B(rst_n), .Q(fwd_len[3]));

  sg13g2_xnor2_1 u_eq_0 (.A(len_q[0]), .B(word_count[0]), .Y(len_eq[0]));
  sg13g2_xnor2_1 u_eq_1 (.A(len_q[1]), .B(word_count[1]), .Y(len_eq[1]));
  sg13g2_xnor2_1 u_eq_2 (.A(len_q[2]), .B(word_count[2]), .Y(len_eq[2]));
  sg13g2_xnor2_1 u_eq_3 (.A(len_q[3]), .B(word_count[3]), .Y(len_eq[3]));
  sg13g2_and4_1 u_match (.A(len_eq[0]), .B(len_eq[1]), .C(len_eq[2]), .D(len_eq[3]), .X(len_match));
  sg13g2_and2_1 u_last (.A(len_match), .B(hdr_valid), .X(last_d));
  sg13g2_dfrbpq_1 last_q_reg (.CLK(clk), .D(last_d), .RESET_B(rst_n), .Q(last));

  sg13g2_or4_1 u_len_nz (.A(len_q[3]), .B(len_q[2]), .C(len_q[1]), .D(len_q[0]), .X(len_nz));
  sg13g2_nor2b_1 u_zero (.A(len_nz), .B_N(hdr_valid), .Y(zero_d));
  sg13g2_dfrbpq_1 zero_q_reg (.CLK(clk), .D(zero_d), .RESET_B(rst_n), .Q(zero_len));

  sg13g2_xor2_1 u_par_12 (.A(len_q[1]), .B(len_q[2]), .X(par_12));
  sg13g2_xor2_1 u_par_lo (.A(len_q[0]), .B(par_12), .X(par_lo));
  sg13g2_xor2_1 u_len_par (.A(len_q3_buf), .B(par_lo), .X(par_d));
  sg13g2_dfrbpq_1 par_q_reg (.CLK(clk), .D(par_d), .RESET_B(rst_n), .Q(len_parity));
endmodule
