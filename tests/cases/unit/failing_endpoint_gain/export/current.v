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
  wire clk_l0;
  wire q_q;
  wire en_q;
  wire e_d;
  wire e_q;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 q_q_reg (.CLK(clk_l0), .D(q_in), .RESET_B(rst_n), .Q(q_q));
  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk_l0), .D(en_in), .RESET_B(rst_n), .Q(en_q));
  sg13g2_xor2_1 u_xor (.A(p_in), .B(q_q), .X(e_d));
  sg13g2_dfrbpq_1 e_q_reg (.CLK(clk_l0), .D(e_d), .RESET_B(rst_n), .Q(e_q));
  sg13g2_buf_1 u_out_e (.A(e_q), .X(out_e));
  sg13g2_buf_1 u_out_en (.A(en_q), .X(out_en));
  sg13g2_dfrbpq_1 w0_q_reg (.CLK(clk_l0), .D(e_d), .RESET_B(rst_n), .Q(w0_out));
  sg13g2_dfrbpq_1 w1_q_reg (.CLK(clk_l0), .D(e_d), .RESET_B(rst_n), .Q(w1_out));
  sg13g2_dfrbpq_1 w2_q_reg (.CLK(clk_l0), .D(e_d), .RESET_B(rst_n), .Q(w2_out));
  sg13g2_dfrbpq_1 w3_q_reg (.CLK(clk_l0), .D(e_d), .RESET_B(rst_n), .Q(w3_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
endmodule
