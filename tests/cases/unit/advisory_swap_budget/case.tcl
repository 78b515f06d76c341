set top advisory_swap_budget
set die {0 0 115.20 147.42}
set modes {func}
set ports {clk 0 20.79 rst_n 0 30.24 a_in 0 1.89 c1 115.20 1.89 c2 115.20 5.67 c3 115.20 9.45 z_out 0 9.45 b_out 115.20 40.0}
set dont_touch_nets {}
set blockages {}
