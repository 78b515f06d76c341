set top reroute_sink
set die {0 0 422.4 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 n_out 422.4 1.89 f_out 422.4 5.67 t_out 422.4 13.23}
set dont_touch_nets {}
set blockages {}
