set top failing_endpoint_gain
set die {0 0 76.8 22.68}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 p_in 0 9.45 q_in 0 13.23 en_in 0 11.34 x_in 76.8 20.79 out_e 76.8 1.89 out_en 76.8 5.67 w0_out 76.8 9.45 w1_out 76.8 11.34 w2_out 76.8 13.23 w3_out 76.8 15.12}
set dont_touch_nets {}
set blockages {}
