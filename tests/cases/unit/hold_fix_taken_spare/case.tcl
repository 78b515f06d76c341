set top hold_fix_taken_spare
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 g_in 0 9.45 x_in 0 13.23 a_in 0 0.95 b_in 0 3.78 a_out 57.6 1.89 b_out 57.6 5.67 g_out 57.6 9.45}
set dont_touch_nets {}
set blockages {}
