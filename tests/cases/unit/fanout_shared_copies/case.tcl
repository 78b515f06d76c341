set top fanout_shared_copies
set die {0 0 76.8 37.8}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 en_in 0 5.67 run_in 0 7.56 d0_in 0 9.45 d1_in 0 11.34 d2_in 0 13.23 d3_in 0 15.12 d4_in 0 17.01 d5_in 0 18.9 d6_in 0 20.79 d7_in 0 22.68 c0_in 0 24.57 c1_in 0 26.46 g0_in 0 28.35 g1_in 0 30.24 m0_out 76.8 1.89 m1_out 76.8 3.78 m2_out 76.8 5.67 m3_out 76.8 7.56 m4_out 76.8 9.45 m5_out 76.8 11.34 m6_out 76.8 13.23 v0_out 76.8 15.12 v1_out 76.8 17.01 v2_out 76.8 18.9 v3_out 76.8 20.79 v4_out 76.8 22.68 v5_out 76.8 24.57 v6_out 76.8 26.46 v7_out 76.8 28.35 y0_out 76.8 30.24 y1_out 76.8 32.13}
set dont_touch_nets {}
set blockages {}
