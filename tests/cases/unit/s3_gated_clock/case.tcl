set top s3_gated_clock
set die {0 0 76.8 22.68}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 en_a 0 9.45 en_b 0 13.23 d_in 0 17.01 r_out 76.8 1.89 w_out 76.8 5.67 f_out 76.8 9.45}
set dont_touch_nets {}
set blockages {}
