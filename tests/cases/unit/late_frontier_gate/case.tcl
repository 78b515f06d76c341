set top late_frontier_gate
set die {0 0 153.6 30.24}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 a_in 0 5.67 b_in 0 7.56 d_in 0 9.45 mask_in 0 11.34 m0_out 153.6 1.89 m1_out 153.6 3.78 m2_out 153.6 5.67 m3_out 153.6 7.56 m4_out 153.6 9.45 m5_out 153.6 11.34 x_out 153.6 15.12 w_out 153.6 18.9}
set dont_touch_nets {}
set blockages {}
