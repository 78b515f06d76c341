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
  wire [4:0] _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;

  sg13g2_and4_1 _10_ (.A(timer[0]), .B(timer[1]), .C(timer[2]), .D(timer[3]), .X(_00_[0]));
  sg13g2_and4_1 _11_ (.A(timer[4]), .B(timer[5]), .C(timer[6]), .D(timer[7]), .X(_00_[1]));
  sg13g2_and4_1 _12_ (.A(timer[8]), .B(timer[9]), .C(timer[10]), .D(timer[11]), .X(_00_[2]));
  sg13g2_and4_1 _13_ (.A(timer[12]), .B(timer[13]), .C(timer[14]), .D(timer[15]), .X(_00_[3]));
  sg13g2_and4_1 _14_ (.A(timer[16]), .B(timer[17]), .C(timer[18]), .D(timer[19]), .X(_00_[4]));
  sg13g2_and4_1 _15_ (.A(_00_[0]), .B(_00_[1]), .C(_00_[2]), .D(_00_[3]), .X(_01_));
  sg13g2_and2_1 _16_ (.A(_01_), .B(_00_[4]), .X(_02_));
  sg13g2_dfrbpq_1 wrap_q_reg (.CLK(clk), .D(_02_), .RESET_B(rst_n), .Q(wrap));

  sg13g2_or2_1 _17_ (.A(req), .B(retry), .X(_03_));
  sg13g2_dfrbpq_1 kick_q_reg (.CLK(clk), .D(_03_), .RESET_B(rst_n), .Q(kick));

  sg13g2_nor2b_1 _18_ (.A(_02_), .B_N(retry), .Y(_04_));
  sg13g2_or2_1 _19_ (.A(req), .B(_04_), .X(_05_));
  sg13g2_and2_1 _20_ (.A(_05_), .B(idle), .X(_06_));
  sg13g2_dfrbpq_1 start_q_reg (.CLK(clk), .D(_06_), .RESET_B(rst_n), .Q(start));
endmodule
