set top tie_net_fanout
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 d0 0 9.45 d1 0 13.23 t0_out 57.6 0.95 t1_out 57.6 2.84 t2_out 57.6 4.73 t3_out 57.6 6.62 t4_out 57.6 8.51 t5_out 57.6 10.40 t6_out 57.6 12.29 t7_out 57.6 14.17 t8_out 28.8 15.12}
set dont_touch_nets {}
set blockages {}
