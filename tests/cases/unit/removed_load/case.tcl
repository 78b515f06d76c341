set top removed_load
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 p_in 0 7.56 sel 0 9.45 x1 0 11.34 d_in 0 13.23 r_out 57.6 1.89 x0 57.6 3.78 y0 57.6 5.67 l0_out 57.6 7.56 y1 57.6 9.45 l1_out 57.6 11.34 s_out 57.6 13.23 w1 30.0 15.12 w0 40.0 15.12}
set dont_touch_nets {}
set blockages {}
