module rectify_move_in_fanout (clk, rst_n, valid, bank_sel, bank_alt, pending, ready, credit, din, data, hit);
  input clk;
  input rst_n;
  input valid;
  input bank_sel;
  input bank_alt;
  input pending;
  input ready;
  input credit;
  input [3:0] din;
  output [3:0] data;
  output hit;
  wire wr_en;
  wire [3:0] data_d;

  sg13g2_and4_1 u_wr_en (.A(bank_sel), .B(valid), .C(ready), .D(credit), .X(wr_en));
  sg13g2_mux2_1 u_data_mux_0 (.A0(data[0]), .A1(din[0]), .S(wr_en), .X(data_d[0]));
  sg13g2_mux2_1 u_data_mux_1 (.A0(data[1]), .A1(din[1]), .S(wr_en), .X(data_d[1]));
  sg13g2_mux2_1 u_data_mux_2 (.A0(data[2]), .A1(din[2]), .S(wr_en), .X(data_d[2]));
  sg13g2_mux2_1 u_data_mux_3 (.A0(data[3]), .A1(din[3]), .S(wr_en), .X(data_d[3]));
  sg13g2_dfrbpq_1 data_q_reg_0_ (.CLK(clk), .D(data_d[0]), .RESET_B(rst_n), .Q(data[0]));
  sg13g2_dfrbpq_1 data_q_reg_1_ (.CLK(clk), .D(data_d[1]), .RESET_B(rst_n), .Q(data[1]));
  sg13g2_dfrbpq_1 data_q_reg_2_ (.CLK(clk), .D(data_d[2]), .RESET_B(rst_n), .Q(data[2]));
  sg13g2_dfrbpq_1 data_q_reg_3_ (.CLK(clk), .D(data_d[3]), .RESET_B(rst_n), .Q(data[3]));
  sg13g2_dfrbpq_1 hit_q_reg (.CLK(clk), .D(pending), .RESET_B(rst_n), .Q(hit));
endmodule
