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
  wire pad_en_d;
  wire pad_en_buf;
  wire pad_en_n;
  wire x_d;
  wire y_d;
  wire z_d;
  wire w_d;
  wire st_d;

  sg13g2_mux2_1 u_pad_en_mux (.A0(pad_en), .A1(cfg_in), .S(cfg_we), .X(pad_en_d));
  sg13g2_dfrbpq_1 pad_en_reg (.CLK(clk), .D(pad_en_d), .RESET_B(rst_n), .Q(pad_en));
  sg13g2_buf_2 u_pad_en_buf (.A(pad_en), .X(pad_en_buf));
  sg13g2_inv_1 u_pad_en_inv (.A(pad_en), .Y(pad_en_n));

  sg13g2_mux2_1 u_x (.A0(a), .A1(b), .S(pad_en), .X(x_d));
  sg13g2_dfrbpq_1 x_q_reg (.CLK(clk), .D(x_d), .RESET_B(rst_n), .Q(x));
  sg13g2_mux2_1 u_y (.A0(c), .A1(d), .S(pad_en_buf), .X(y_d));
  sg13g2_dfrbpq_1 y_q_reg (.CLK(clk), .D(y_d), .RESET_B(rst_n), .Q(y));
  sg13g2_and2_1 u_z (.A(pad_en_n), .B(e), .X(z_d));
  sg13g2_dfrbpq_1 z_q_reg (.CLK(clk), .D(z_d), .RESET_B(rst_n), .Q(z));

  sg13g2_mux2_1 u_st (.A0(st), .A1(pad_en_buf), .S(st_load), .X(st_d));
  sg13g2_dfrbpq_1 st_q_reg (.CLK(clk), .D(st_d), .RESET_B(rst_n), .Q(st));
  sg13g2_nand2_1 u_w (.A(pad_en_n), .B(f), .Y(w_d));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(clk), .D(w_d), .RESET_B(rst_n), .Q(w));
endmodule
