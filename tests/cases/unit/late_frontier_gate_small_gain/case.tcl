set top late_frontier_gate_small_gain
set die {0 0 76.8 30.24}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 a_in 0 5.67 b_in 0 7.56 d_in 0 9.45 mask_in 0 11.34 m0_out 76.8 1.89 m1_out 76.8 3.78 m2_out 76.8 5.67 m3_out 76.8 7.56 m4_out 76.8 9.45 m5_out 76.8 11.34 x_out 76.8 15.12 w_out 76.8 18.9}
set dont_touch_nets {}
set blockages {}
