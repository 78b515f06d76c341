set top dont_touch_data_net
set die {0 0 38.4 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 s_in 38.4 5.67 r_out 38.4 1.89 t_out 38.4 9.45}
set dont_touch_nets {t_out r_d}
set blockages {}
