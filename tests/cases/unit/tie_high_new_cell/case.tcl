set top tie_high_new_cell
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 t_in 0 9.45 u_in 0 13.23 t_out 57.6 1.89 u_out 57.6 5.67}
set dont_touch_nets {}
set blockages {}
