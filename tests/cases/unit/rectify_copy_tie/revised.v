module rectify_copy_tie (clk, rst_n, cfg_we, cfg_in, st_load, a, b, c, d, e, f, x, y, z, w, st, pad_en);
  input clk;
  input rst_n;
  input cfg_we;
  input cfg_in;
  input st_load;
  input a;
  input b;
  input c;
  input d;
  input e;
  input f;
  output x;
  output y;
  output z;
  output w;
  output st;
  output pad_en;
  wire _00_;
  wire _01_;
  wire _02_;

  sg13g2_mux2_1 _10_ (.A0(pad_en), .A1(cfg_in), .S(cfg_we), .X(_00_));
  sg13g2_dfrbpq_1 pad_en_reg (.CLK(clk), .D(_00_), .RESET_B(rst_n), .Q(pad_en));

  sg13g2_dfrbpq_1 x_q_reg (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(x));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk), .D(c), .RESET_B(rst_n), .Q(y));
  sg13g2_dfrbpq_1 z_q_reg (.CLK(clk), .D(e), .RESET_B(rst_n), .Q(z));

  sg13g2_mux2_1 _11_ (.A0(st), .A1(pad_en), .S(st_load), .X(_01_));
  sg13g2_dfrbpq_1 st_q_reg (.CLK(clk), .D(_01_), .RESET_B(rst_n), .Q(st));
  sg13g2_nand2b_1 _12_ (.A_N(pad_en), .B(f), .Y(_02_));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(w));
endmodule
