module t5_port_frontier (clk, rst_n, a_in, b_in, c_in, en_in, h_in, r_out, h_out, en_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  input c_in;
  input en_in;
  input h_in;
  output r_out;
  output h_out;
  output en_out;
  wire clk_l0;
  wire n;
  wire m;
  wire r_q;
  wire h_q;
  wire en_q;
  wire spare_lo;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_dfrbpq_1 en_q_reg (.CLK(clk_l0), .D(en_in), .RESET_B(rst_n), .Q(en_q));
  sg13g2_buf_1 u_en_out (.A(en_q), .X(en_out));

  sg13g2_and2_1 u_n (.A(a_in), .B(b_in), .X(n));
  sg13g2_xor2_1 u_m (.A(n), .B(c_in), .X(m));
  sg13g2_dfrbpq_1 r_q_reg (.CLK(clk_l0), .D(m), .RESET_B(rst_n), .Q(r_q));
  sg13g2_buf_1 u_r_out (.A(r_q), .X(r_out));

  sg13g2_dfrbpq_1 h_q_reg (.CLK(clk_l0), .D(h_in), .RESET_B(rst_n), .Q(h_q));
  sg13g2_buf_1 u_h_out (.A(h_q), .X(h_out));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_and2_1 spare_and_0 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_and2_1 spare_and_1 (.A(spare_lo), .B(spare_lo), .X());
  sg13g2_nand2_1 spare_nand_0 (.A(spare_lo), .B(spare_lo), .Y());
  sg13g2_inv_1 spare_inv_0 (.A(spare_lo), .Y());
endmodule
