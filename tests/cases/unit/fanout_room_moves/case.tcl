set top fanout_room_moves
set die {0 0 76.8 30.24}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 en_in 0 5.67 run_in 0 7.56 d0_in 0 9.45 d1_in 0 11.34 d2_in 0 13.23 d3_in 0 15.12 d4_in 0 17.01 x0_in 0 18.9 x1_in 0 20.79 c0_in 0 22.68 c1_in 0 24.57 g0_in 76.8 24.57 g1_in 76.8 26.46 m0_out 76.8 1.89 m1_out 76.8 3.78 m2_out 76.8 5.67 m3_out 76.8 7.56 m4_out 76.8 9.45 w0_out 76.8 13.23 w1_out 76.8 15.12 y0_out 76.8 18.9 y1_out 76.8 20.79}
set dont_touch_nets {}
set blockages {}
