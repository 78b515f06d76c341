set top retry_after_group_drop
set die {0 0 115.2 7.56}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 en_in 40.8 7.56 run_in 42.72 7.56 d_in 44.64 7.56 a_in 30.72 7.56 e2_in 115.2 1.89 b_in 91.2 7.56 g_in 93.12 7.56 c_in 0 3.78 m0_out 46.56 7.56 m1_out 48.48 7.56 m2_out 50.40 7.56 m3_out 52.32 7.56 m4_out 54.24 7.56 m5_out 56.16 7.56 m6_out 58.08 7.56 m7_out 60.00 7.56 a1_out 115.2 3.78 a2_out 115.2 5.67 b_out 115.2 0.95}
set dont_touch_nets {}
# Every site that no cell covers is blocked, so a patch cell can only take a spare
set blockages {
  {placement 0 0 2.4 3.78 {}}
  {placement 6.72 0 76.8 3.78 {}}
  {placement 89.76 0 90.72 3.78 {}}
  {placement 106.56 0 115.2 3.78 {}}
  {placement 0 3.78 23.52 7.56 {}}
  {placement 62.4 3.78 115.2 7.56 {}}
}
