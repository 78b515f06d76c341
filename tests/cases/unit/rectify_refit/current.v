module rectify_refit (clk, rst_n, req, retry, idle, timer, start, kick, wrap);
  input clk;
  input rst_n;
  input req;
  input retry;
  input idle;
  input [19:0] timer;
  output start;
  output kick;
  output wrap;
  wire [4:0] timer_all;
  wire timer_lo;
  wire timer_tc;
  wire kick_d;
  wire start_d;

  sg13g2_and4_1 u_tc_0 (.A(timer[0]), .B(timer[1]), .C(timer[2]), .D(timer[3]), .X(timer_all[0]));
  sg13g2_and4_1 u_tc_1 (.A(timer[4]), .B(timer[5]), .C(timer[6]), .D(timer[7]), .X(timer_all[1]));
  sg13g2_and4_1 u_tc_2 (.A(timer[8]), .B(timer[9]), .C(timer[10]), .D(timer[11]), .X(timer_all[2]));
  sg13g2_and4_1 u_tc_3 (.A(timer[12]), .B(timer[13]), .C(timer[14]), .D(timer[15]), .X(timer_all[3]));
  sg13g2_and4_1 u_tc_4 (.A(timer[16]), .B(timer[17]), .C(timer[18]), .D(timer[19]), .X(timer_all[4]));
  sg13g2_and4_1 u_tc_lo (.A(timer_all[0]), .B(timer_all[1]), .C(timer_all[2]), .D(timer_all[3]), .X(timer_lo));
  sg13g2_and2_1 u_tc (.A(timer_lo), .B(timer_all[4]), .X(timer_tc));
  sg13g2_dfrbpq_1 wrap_q_reg (.CLK(clk), .D(timer_tc), .RESET_B(rst_n), .Q(wrap));

  sg13g2_or2_1 u_kick (.A(req), .B(retry), .X(kick_d));
  sg13g2_dfrbpq_1 kick_q_reg (.CLK(clk), .D(kick_d), .RESET_B(rst_n), .Q(kick));

  sg13g2_and2_1 u_start (.A(req), .B(idle), .X(start_d));
  sg13g2_dfrbpq_1 start_q_reg (.CLK(clk), .D(start_d), .RESET_B(rst_n), .Q(start));
endmodule
