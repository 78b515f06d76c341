module rectify_masked_sink (clk, rst_n, hdr_load, len_in, hdr_valid, fwd_en, word_count, last, big, busy, len_parity, fwd_len);
  input clk;
  input rst_n;
  input hdr_load;
  input [3:0] len_in;
  input hdr_valid;
  input fwd_en;
  input [3:0] word_count;
  output last;
  output big;
  output busy;
  output len_parity;
  output [3:0] fwd_len;
  wire [3:0] len_q;
  wire [3:0] _00_;
  wire [3:0] _01_;
  wire [2:0] _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;

  sg13g2_mux2_1 _20_ (.A0(len_q[0]), .A1(len_in[0]), .S(hdr_load), .X(_00_[0]));
  sg13g2_mux2_1 _21_ (.A0(len_q[1]), .A1(len_in[1]), .S(hdr_load), .X(_00_[1]));
  sg13g2_mux2_1 _22_ (.A0(len_q[2]), .A1(len_in[2]), .S(hdr_load), .X(_00_[2]));
  sg13g2_mux2_1 _23_ (.A0(len_q[3]), .A1(len_in[3]), .S(hdr_load), .X(_00_[3]));
  sg13g2_dfrbpq_1 len_q_reg_0_ (.CLK(clk), .D(_00_[0]), .RESET_B(rst_n), .Q(len_q[0]));
  sg13g2_dfrbpq_1 len_q_reg_1_ (.CLK(clk), .D(_00_[1]), .RESET_B(rst_n), .Q(len_q[1]));
  sg13g2_dfrbpq_1 len_q_reg_2_ (.CLK(clk), .D(_00_[2]), .RESET_B(rst_n), .Q(len_q[2]));
  sg13g2_dfrbpq_1 len_q_reg_3_ (.CLK(clk), .D(_00_[3]), .RESET_B(rst_n), .Q(len_q[3]));

  sg13g2_mux2_1 _24_ (.A0(fwd_len[0]), .A1(len_q[0]), .S(fwd_en), .X(_01_[0]));
  sg13g2_mux2_1 _25_ (.A0(fwd_len[1]), .A1(len_q[1]), .S(fwd_en), .X(_01_[1]));
  sg13g2_mux2_1 _26_ (.A0(fwd_len[2]), .A1(len_q[2]), .S(fwd_en), .X(_01_[2]));
  sg13g2_mux2_1 _27_ (.A0(fwd_len[3]), .A1(len_q[3]), .S(fwd_en), .X(_01_[3]));
  sg13g2_dfrbpq_1 fwd_q_reg_0_ (.CLK(clk), .D(_01_[0]), .RESET_B(rst_n), .Q(fwd_len[0]));
  sg13g2_dfrbpq_1 fwd_q_reg_1_ (.CLK(clk), .D(_01_[1]), .RESET_B(rst_n), .Q(fwd_len[1]));
  sg13g2_dfrbpq_1 fwd_q_reg_2_ (.CLK(clk), .D(_01_[2]), .RESET_B(rst_n), .Q(fwd_len[2]));
  sg13g2_dfrbpq_1 fwd_q_reg_3_ (.CLK(clk), .D(_01_[3]), .RESET_B(rst_n), .Q(fwd_len[3]));

  sg13g2_xnor2_1 _28_ (.A(len_q[0]), .B(word_count[0]), .Y(_02_[0]));
  sg13g2_xnor2_1 _29_ (.A(len_q[1]), .B(word_count[1]), .Y(_02_[1]));
  sg13g2_xnor2_1 _30_ (.A(len_q[2]), .B(word_count[2]), .Y(_02_[2]));
  sg13g2_inv_1 _31_ (.A(word_count[3]), .Y(_03_));
  sg13g2_and4_1 _32_ (.A(_02_[0]), .B(_02_[1]), .C(_02_[2]), .D(_03_), .X(_04_));
  sg13g2_and2_1 _33_ (.A(_04_), .B(hdr_valid), .X(_05_));
  sg13g2_dfrbpq_1 last_q_reg (.CLK(clk), .D(_05_), .RESET_B(rst_n), .Q(last));

  sg13g2_and2_1 _34_ (.A(len_q[2]), .B(hdr_valid), .X(_06_));
  sg13g2_dfrbpq_1 big_q_reg (.CLK(clk), .D(_06_), .RESET_B(rst_n), .Q(big));
  sg13g2_dfrbpq_1 busy_q_reg (.CLK(clk), .D(hdr_valid), .RESET_B(rst_n), .Q(busy));

  sg13g2_xor2_1 _35_ (.A(len_q[1]), .B(len_q[2]), .X(_07_));
  sg13g2_xor2_1 _36_ (.A(len_q[0]), .B(_07_), .X(_08_));
  sg13g2_dfrbpq_1 par_q_reg (.CLK(clk), .D(_08_), .RESET_B(rst_n), .Q(len_parity));
endmodule
