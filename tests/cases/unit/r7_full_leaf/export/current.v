module r7_full_leaf (clk, rst_n, din, flag);
  input clk;
  input rst_n;
  input din;
  output flag;
  wire clk_l0;
  wire clk_l1;
  wire rst_l0;
  wire [7:0] s_q;
  wire spare_lo;
  wire spare_hi;

  sg13g2_buf_1 u_ckbuf_0 (.A(clk), .X(clk_l0));
  sg13g2_buf_1 u_ckbuf_1 (.A(clk), .X(clk_l1));
  sg13g2_buf_1 u_rstbuf_0 (.A(rst_n), .X(rst_l0));
  sg13g2_dfrbpq_1 s_q_reg_0_ (.CLK(clk_l0), .D(din), .RESET_B(rst_l0), .Q(s_q[0]));
  sg13g2_dfrbpq_1 s_q_reg_1_ (.CLK(clk_l0), .D(s_q[0]), .RESET_B(rst_l0), .Q(s_q[1]));
  sg13g2_dfrbpq_1 s_q_reg_2_ (.CLK(clk_l0), .D(s_q[1]), .RESET_B(rst_l0), .Q(s_q[2]));
  sg13g2_dfrbpq_1 s_q_reg_3_ (.CLK(clk_l0), .D(s_q[2]), .RESET_B(rst_l0), .Q(s_q[3]));
  sg13g2_dfrbpq_1 s_q_reg_4_ (.CLK(clk_l0), .D(s_q[3]), .RESET_B(rst_l0), .Q(s_q[4]));
  sg13g2_dfrbpq_1 s_q_reg_5_ (.CLK(clk_l0), .D(s_q[4]), .RESET_B(rst_l0), .Q(s_q[5]));
  sg13g2_dfrbpq_1 s_q_reg_6_ (.CLK(clk_l0), .D(s_q[5]), .RESET_B(rst_l0), .Q(s_q[6]));
  sg13g2_dfrbpq_1 s_q_reg_7_ (.CLK(clk_l0), .D(s_q[6]), .RESET_B(rst_l0), .Q(s_q[7]));
  sg13g2_buf_1 u_flag (.A(s_q[7]), .X(flag));

  sg13g2_tielo u_spare_lo (.L_LO(spare_lo));
  sg13g2_tiehi u_spare_hi (.L_HI(spare_hi));
  sg13g2_dfrbpq_1 spare_ff_0 (.CLK(clk_l1), .D(spare_lo), .RESET_B(spare_hi), .Q());
  sg13g2_buf_1 spare_buf_0 (.A(spare_lo), .X());
  sg13g2_nand2_1 spare_nand_0 (.A(spare_lo), .B(spare_lo), .Y());
endmodule
