module r4_inverted_enable (clk, rst_n, valid, full, din, dout);
  input clk;
  input rst_n;
  input valid;
  input full;
  input [7:0] din;
  output [7:0] dout;
  wire take;
  wire [7:0] data_d;

  sg13g2_nor2b_1 u_take (.A(full), .B_N(valid), .Y(take));
  sg13g2_mux2_1 u_data_mux_0 (.A0(dout[0]), .A1(din[0]), .S(take), .X(data_d[0]));
  sg13g2_mux2_1 u_data_mux_1 (.A0(dout[1]), .A1(din[1]), .S(take), .X(data_d[1]));
  sg13g2_mux2_1 u_data_mux_2 (.A0(dout[2]), .A1(din[2]), .S(take), .X(data_d[2]));
  sg13g2_mux2_1 u_data_mux_3 (.A0(dout[3]), .A1(din[3]), .S(take), .X(data_d[3]));
  sg13g2_mux2_1 u_data_mux_4 (.A0(dout[4]), .A1(din[4]), .S(take), .X(data_d[4]));
  sg13g2_mux2_1 u_data_mux_5 (.A0(dout[5]), .A1(din[5]), .S(take), .X(data_d[5]));
  sg13g2_mux2_1 u_data_mux_6 (.A0(dout[6]), .A1(din[6]), .S(take), .X(data_d[6]));
  sg13g2_mux2_1 u_data_mux_7 (.A0(dout[7]), .A1(din[7]), .S(take), .X(data_d[7]));
  sg13g2_dfrbpq_1 data_q_reg_0_ (.CLK(clk), .D(data_d[0]), .RESET_B(rst_n), .Q(dout[0]));
  sg13g2_dfrbpq_1 data_q_reg_1_ (.CLK(clk), .D(data_d[1]), .RESET_B(rst_n), .Q(dout[1]));
  sg13g2_dfrbpq_1 data_q_reg_2_ (.CLK(clk), .D(data_d[2]), .RESET_B(rst_n), .Q(dout[2]));
  sg13g2_dfrbpq_1 data_q_reg_3_ (.CLK(clk), .D(data_d[3]), .RESET_B(rst_n), .Q(dout[3]));
  sg13g2_dfrbpq_1 data_q_reg_4_ (.CLK(clk), .D(data_d[4]), .RESET_B(rst_n), .Q(dout[4]));
  sg13g2_dfrbpq_1 data_q_reg_5_ (.CLK(clk), .D(data_d[5]), .RESET_B(rst_n), .Q(dout[5]));
  sg13g2_dfrbpq_1 data_q_reg_6_ (.CLK(clk), .D(data_d[6]), .RESET_B(rst_n), .Q(dout[6]));
  sg13g2_dfrbpq_1 data_q_reg_7_ (.CLK(clk), .D(data_d[7]), .RESET_B(rst_n), .Q(dout[7]));
endmodule
