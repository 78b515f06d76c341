set top exception_multicycle
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk_a 0 1.89 clk_b 0 5.67 rst_n 0 9.45 a_in 0 13.23 b_in 0 11.34 c_in 0 7.56 a_out 57.6 1.89 b_out 57.6 5.67 c_out 57.6 9.45}
set dont_touch_nets {}
set blockages {}
