set top s5_inside_margin
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 c_in 0 13.23 s_out 57.6 1.89 z 57.6 9.45 a_use 57.6 5.67}
set dont_touch_nets {}
set blockages {}
