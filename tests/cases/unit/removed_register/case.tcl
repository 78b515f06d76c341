set top removed_register
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 s_in 0 13.23 y_out 57.6 1.89}
set dont_touch_nets {}
set blockages {}
