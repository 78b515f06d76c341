set top reroute_neighbour
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 h_out 57.6 1.89 q_out 57.6 5.67 f_out 57.6 9.45 t_out 57.6 13.23}
set dont_touch_nets {}
set blockages {}
set couplings {hot quiet 8 hot faint 3}
