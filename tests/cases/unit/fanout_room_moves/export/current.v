module fanout_room_moves (clk, rst_n, en_in, run_in, d0_in, d1_in, d2_in, d3_in, d4_in, x0_in, x1_in, c0_in, c1_in,
    g0_in, g1_in, m0_out, m1_out, m2_out, m3_out, m4_out, w0_out, w1_out, y0_out, y1_out);
  input clk;
  input rst_n;
  input en_in;
  input run_in;
  input d0_in;
  input d1_in;
  input d2_in;
  input d3_in;
  input d4_in;
  input x0_in;
  input x1_in;
  input c0_in;
  input c1_in;
  input g0_in;
  input g1_in;
  output m0_out;
  output m1_out;
  output m2_out;
  output m3_out;
  output m4_out;
  output w0_out;
  output w1_out;
  output y0_out;
  output y1_out;
  wire en_q;
  wire en;
  wire spare_lo;

  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk), .D(en_in), .RESET_B(rst_n), .Q(en_q));
  sg13g2_and2_1 u_en (.A(en_q), .B(run_in), .X(en));
  sg13g2_and2_1 u_mask_0 (.A(d0_in), .B(en), .X(m0_out));
  sg13g2_and2_1 u_mask_1 (.A(d1_in), .B(en), .X(m1_out));
  sg13g2_and2_1 u_mask_2 (.A(d2_in), .B(en), .X(m2_out));
  sg13g2_and2_1 u_mask_3 (.A(d3_in), .B(en), .X(m3_out));
  sg13g2_and2_1 u_mask_4 (.A(d4_in), .B(en), .X(m4_out));

  sg13g2_dfrbpq_1 w0_q_reg (.CLK(clk), .D(x0_in), .RESET_B(rst_n), .Q(w0_out));
  sg13g2_dfrbpq_1 w1_q_reg (.CLK(clk), .D(x1_in), .RESET_B(rst_n), .Q(w1_out));
  sg13g2_dfrbpq_1 y0_q_reg (.CLK(clk), .D(c0_in), .RESET_B(rst_n), .Q(y0_out));
  sg13g2_dfrbpq_1 y1_q_reg (.CLK(clk), .D(c1_in), .RESET_B(rst_n), .Q(y1_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_1 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
endmodule
