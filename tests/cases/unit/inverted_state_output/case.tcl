set top inverted_state_output
set die {0 0 72.0 15.12}
set modes {func}
set ports {clk_a 0 1.89 rst_n 0 5.67 a_in 0 9.45 clk_b 0 13.23 b_in 36.0 15.12 flag_a 72.0 1.89 flag_b 72.0 5.67 flag_c 72.0 9.45 flag_d 72.0 13.23}
set dont_touch_nets {}
set blockages {}
