set top timer_sdc
set die {0 0 67.2 22.68}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 m_in 0 5.67 s_in 0 7.56 r_in 0 9.45 en_in 0 11.34 run_in 0 13.23 x0_in 0 15.12
  x1_in 0 17.01 d0_in 0 18.9 d1_in 0 20.79 d2_in 67.2 1.89 d3_in 67.2 3.78 d4_in 67.2 5.67 y_out 67.2 7.56
  z_out 67.2 9.45 v_out 67.2 11.34 m0_out 67.2 13.23 m1_out 67.2 15.12 m2_out 67.2 17.01 m3_out 67.2 18.9
  m4_out 67.2 20.79 p_in 24.0 22.68 w0_out 40.32 22.68 w1_out 55.68 22.68}
set dont_touch_nets {}
set blockages {}
