set top r12_hold_fix
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 x_in 0 9.45 g_in 0 13.23 flag 57.6 1.89 out_x 57.6 5.67 out_g 57.6 9.45}
set dont_touch_nets {}
set blockages {}
