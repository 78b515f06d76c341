set top late_frontier_copy
set die {0 0 76.8 30.24}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 sel_in 0 5.67 d_in 0 9.45 mask_in 0 11.34 m_out 76.8 1.89 x_out 76.8 15.12 w_out 76.8 18.9}
set dont_touch_nets {}
set blockages {}
