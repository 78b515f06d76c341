module t4_gate_pairing (clk, rst_n, en_a, en_b, d_in, r_out, w_out, k_out);
  input clk;
  input rst_n;
  input en_a;
  input en_b;
  input d_in;
  output r_out;
  output w_out;
  output k_out;
  wire clk_l0;
  wire en_a_q;
  wire en_b_q;
  wire gclk_a;
  wire gclk_b;
  wire r_q;
  wire w_q;
  wire k_q;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 en_a_q_reg (.CLK(clk_l0), .D(en_a), .RESET_B(rst_n), .Q(en_a_q));
  sg13g2_dfrbpq_1 en_b_q_reg (.CLK(clk_l0), .D(en_b), .RESET_B(rst_n), .Q(en_b_q));
  sg13g2_lgcp_1 u_cg_a (.CLK(clk_l0), .GATE(en_a_q), .GCLK(gclk_a));
  sg13g2_lgcp_1 u_cg_b (.CLK(clk_l0), .GATE(en_b_q), .GCLK(gclk_b));

  sg13g2_dfrbpq_1 r_q_reg (.CLK(gclk_a), .D(d_in), .RESET_B(rst_n), .Q(r_q));
  sg13g2_dfrbpq_1 k_q_reg (.CLK(gclk_a), .D(d_in), .RESET_B(rst_n), .Q(k_q));
  sg13g2_dfrbpq_1 w_q_reg (.CLK(gclk_b), .D(d_in), .RESET_B(rst_n), .Q(w_q));
  sg13g2_buf_1 u_r_out (.A(r_q), .X(r_out));
  sg13g2_buf_1 u_k_out (.A(k_q), .X(k_out));
  sg13g2_buf_1 u_w_out (.A(w_q), .X(w_out));
endmodule
