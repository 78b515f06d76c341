set top dont_touch_port_copy
set die {0 0 76.8 30.24}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 cfg_en 0 5.67 d0_in 0 7.56 d1_in 0 9.45 d2_in 0 11.34 d3_in 0 13.23 d4_in 0 15.12 d5_in 0 17.01 d6_in 0 18.90 d7_in 0 20.79 c0_in 0 22.68 c1_in 0 24.57 g0_in 0 26.46 g1_in 0 28.35 m0_out 76.8 2.52 m1_out 76.8 5.04 m2_out 76.8 7.56 m3_out 76.8 10.08 m4_out 76.8 12.60 m5_out 76.8 15.12 m6_out 76.8 17.64 m7_out 76.8 20.16 r_out 76.8 22.68 s_out 76.8 25.20}
set dont_touch_nets {cfg_en}
set blockages {}
