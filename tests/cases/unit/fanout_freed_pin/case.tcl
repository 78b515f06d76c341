set top fanout_freed_pin
set die {0 0 76.8 30.24}
set modes {func}
set ports {clk 0 1.60 rst_n 0 3.20 en_in 0 4.80 run_in 0 6.40 d0_in 0 8.00 d1_in 0 9.60 d2_in 0 11.20 d3_in 0 12.80 d4_in 0 14.40 d5_in 0 16.00 d6_in 0 17.60 h_in 0 19.20 k_in 0 20.80 c0_in 0 22.40 c1_in 0 24.00 g0_in 0 25.60 a_in 0 27.20 b_in 0 28.80 m0_out 76.8 2.70 m1_out 76.8 5.40 m2_out 76.8 8.10 m3_out 76.8 10.80 m4_out 76.8 13.50 m5_out 76.8 16.20 m6_out 76.8 18.90 p_out 76.8 21.60 y0_out 76.8 24.30 z_out 76.8 27.00}
set dont_touch_nets {}
set blockages {}
