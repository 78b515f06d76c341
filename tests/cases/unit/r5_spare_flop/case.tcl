set top r5_spare_flop
set die {0 0 57.6 30.24}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 flag_a 57.6 1.89 flag_b 57.6 5.67}
set dont_touch_nets {}
set blockages {}
