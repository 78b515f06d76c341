module tiny (clk, rst_n, a, b, y, q);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output q;
  wire clk_l;
  wire n1;
  wire guard_net;
  wire tie_lo;
  wire tie_hi;

  sg13g2_buf_1 u_ckbuf (.A(clk), .X(clk_l));
  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_inv_1 u_inv (.A(n1), .Y(y));
  sg13g2_dfrbpq_1 q_reg (.CLK(clk_l), .D(n1), .RESET_B(rst_n), .Q(q));
  sg13g2_buf_1 u_guard (.A(a), .X(guard_net));
  sg13g2_nor2_1 u_free (.A(guard_net), .B(), .Y());
  sg13g2_nor2_1 u_dt (.A(b), .B(), .Y());
  sg13g2_buf_1 u_fixed (.A(b), .X());

  sg13g2_tielo u_tie_lo (.L_LO(tie_lo));
  sg13g2_tiehi u_tie_hi (.L_HI(tie_hi));
  sg13g2_nand2_1 spare_nand_0 (.A(tie_lo), .B(tie_lo), .Y());
  sg13g2_and2_1 spare_and_0 (.A(tie_lo), .B(tie_lo), .X());
  sg13g2_dfrbpq_1 spare_ff_0 (.CLK(clk_l), .D(tie_lo), .RESET_B(tie_hi), .Q());
endmodule
