set top fanout_small_beside_buffer
set die {0 0 76.8 30.24}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 en_in 0 5.67 run_in 0 7.56 d0_in 0 9.45 d1_in 0 11.34 d2_in 0 13.23 d3_in 0 15.12 d4_in 0 17.01 d5_in 0 18.9 c0_in 0 20.79 c1_in 0 22.68 g0_in 0 24.57 a_in 0 26.46 b_in 0 28.35 m0_out 76.8 1.89 m1_out 76.8 3.78 m2_out 76.8 5.67 m3_out 76.8 7.56 m4_out 76.8 9.45 m5_out 76.8 11.34 y0_out 76.8 13.23 z_out 76.8 15.12}
set dont_touch_nets {}
set blockages {}
