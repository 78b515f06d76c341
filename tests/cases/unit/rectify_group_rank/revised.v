module rectify_group_rank (clk, rst_n, cfg_we, cfg_in, st_load, a1, b1, g, h, a3, b3, f, p1, p2, p3, st, w, mode, k);
  input clk;
  input rst_n;
  input cfg_we;
  input cfg_in;
  input st_load;
  input a1;
  input b1;
  input g;
  input h;
  input a3;
  input b3;
  input f;
  output p1;
  output p2;
  output p3;
  output st;
  output w;
  output mode;
  output k;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;

  sg13g2_mux2_1 _10_ (.A0(mode), .A1(cfg_in), .S(cfg_we), .X(_00_));
  sg13g2_dfrbpq_1 mode_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(mode));

  sg13g2_dfrbpq_1 p1_q_reg (.CLK(clk), .D(a1), .RESET_B(rst_n), .Q(p1));
  sg13g2_xor2_1 _11_ (.A(a1), .B(h), .X(_01_));
  sg13g2_dfrbpq_1 p2_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(p2));
  sg13g2_dfrbpq_1 p3_q_reg (.CLK(clk), .D(b3), .RESET_B(rst_n), .Q(p3));

  sg13g2_mux2_1 _12_ (.A0(st), .A1(mode), .S(st_load), .X(_02_));
  sg13g2_dfrbpq_1 st_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(st));
  sg13g2_nand2b_1 _13_ (.A_N(mode), .B(f), .Y(_03_));
  sg13g2_and2_1 _14_ (.A(g), .B(b1), .X(_04_));
  sg13g2_dfrbpq_1 k_q_reg (.CLK(clk), .D(_04_), .RESET_B(rst_n), .Q(k));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(clk), .D(_03_), .RESET_B(rst_n), .Q(w));
endmodule
