set top buffer_tree_metal_only
set die {0 0 124.8 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 c_in 124.8 9.45 e_in 124.8 13.23 q0_out 13.2 0.0 q1_out 37.2 0.0 q2_out 61.2 0.0 q3_out 85.2 0.0 q4_out 109.2 0.0 q5_out 13.2 15.12 q6_out 37.2 15.12 q7_out 61.2 15.12 q8_out 85.2 15.12 q9_out 109.2 15.12}
set dont_touch_nets {}
# Every site that no cell covers is blocked, so no new cell can be placed
set blockages {
  {placement 0 0 0.96 3.78 {}}
  {placement 2.88 0 3.36 3.78 {}}
  {placement 5.28 0 7.2 3.78 {}}
  {placement 29.28 0 31.2 3.78 {}}
  {placement 53.28 0 55.2 3.78 {}}
  {placement 77.28 0 79.2 3.78 {}}
  {placement 101.28 0 103.2 3.78 {}}
  {placement 117.6 0 124.8 3.78 {}}
  {placement 0 3.78 0.96 7.56 {}}
  {placement 2.88 3.78 3.36 7.56 {}}
  {placement 5.28 3.78 12 7.56 {}}
  {placement 14.4 3.78 19.2 7.56 {}}
  {placement 21.12 3.78 36 7.56 {}}
  {placement 38.4 3.78 43.2 7.56 {}}
  {placement 45.12 3.78 60 7.56 {}}
  {placement 62.4 3.78 67.2 7.56 {}}
  {placement 69.12 3.78 84 7.56 {}}
  {placement 86.4 3.78 91.2 7.56 {}}
  {placement 93.12 3.78 108 7.56 {}}
  {placement 110.4 3.78 124.8 7.56 {}}
  {placement 0 7.56 7.2 11.34 {}}
  {placement 29.28 7.56 31.2 11.34 {}}
  {placement 53.28 7.56 55.2 11.34 {}}
  {placement 69.6 7.56 79.2 11.34 {}}
  {placement 93.6 7.56 103.2 11.34 {}}
  {placement 117.6 7.56 124.8 11.34 {}}
  {placement 0 11.34 12 15.12 {}}
  {placement 14.4 11.34 31.2 15.12 {}}
  {placement 35.04 11.34 36 15.12 {}}
  {placement 38.4 11.34 45.6 15.12 {}}
  {placement 47.52 11.34 55.2 15.12 {}}
  {placement 59.04 11.34 60 15.12 {}}
  {placement 62.4 11.34 79.2 15.12 {}}
  {placement 83.04 11.34 84 15.12 {}}
  {placement 86.4 11.34 93.6 15.12 {}}
  {placement 95.52 11.34 108 15.12 {}}
  {placement 110.4 11.34 124.8 15.12 {}}
}
