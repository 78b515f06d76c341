set top tie_high_group
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 sel 0 9.45 d_in 0 13.23 a_in 0 3.78 r_out 57.6 1.89 l0_out 57.6 5.67 l1_out 57.6 9.45 a_out 57.6 13.23}
set dont_touch_nets {}
set blockages {}
