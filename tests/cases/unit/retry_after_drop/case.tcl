set top retry_after_drop
set die {0 0 115.2 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 c_in 0 9.45 b_in 91.2 15.12 g_in 93.12 15.12 a_in 115.2 1.89 e_in 115.2 5.67 a_out 115.2 9.45 b_out 115.2 13.23}
set dont_touch_nets {}
# Every site that no cell covers is blocked, so a patch cell can only take a spare
set blockages {
  {placement 0 0 2.4 3.78 {}}
  {placement 6.72 0 76.8 3.78 {}}
  {placement 89.76 0 90.72 3.78 {}}
  {placement 106.56 0 115.2 3.78 {}}
  {placement 0 3.78 115.2 15.12 {}}
}
