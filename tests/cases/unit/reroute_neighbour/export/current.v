module reroute_neighbour (clk, rst_n, a_in, b_in, h_out, q_out, f_out, t_out);
  input clk;
  input rst_n;
  input a_in;
  input b_in;
  output h_out;
  output q_out;
  output f_out;
  output t_out;
  wire hot;
  wire quiet;
  wire faint;

  sg13g2_buf_1 u_hot (.A(a_in), .X(hot));
  sg13g2_dfrbpq_1 hot_reg (.CLK(clk), .D(hot), .RESET_B(rst_n), .Q(h_out));
  sg13g2_buf_1 u_quiet (.A(a_in), .X(quiet));
  sg13g2_dfrbpq_1 quiet_reg (.CLK(clk), .D(quiet), .RESET_B(rst_n), .Q(q_out));
  sg13g2_buf_1 u_faint (.A(a_in), .X(faint));
  sg13g2_dfrbpq_1 faint_reg (.CLK(clk), .D(faint), .RESET_B(rst_n), .Q(f_out));
  sg13g2_buf_1 u_tap (.A(b_in), .X(t_out));
endmodule
