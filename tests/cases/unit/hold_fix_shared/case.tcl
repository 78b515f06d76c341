set top hold_fix_shared
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 sel 0 9.45 d_in 0 13.23 c_in 0 3.78 e_in 0 11.34 late_in 57.6 3.78 x0 57.6 7.56 x1 57.6 11.34 y0 57.6 0.95 y1 57.6 14.17 w0 40.0 15.12 w1 30.0 15.12 r_out 57.6 1.89 l0_out 57.6 5.67 l1_out 57.6 9.45 c_out 57.6 13.23}
set dont_touch_nets {}
set blockages {}
