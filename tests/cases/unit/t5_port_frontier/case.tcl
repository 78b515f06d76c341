set top t5_port_frontier
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 a_in 0 5.67 b_in 0 7.56 c_in 0 9.45 en_in 0 11.34 h_in 0 13.23 r_out 57.6 1.89 h_out 57.6 5.67 en_out 57.6 9.45}
set dont_touch_nets {}
set blockages {}
