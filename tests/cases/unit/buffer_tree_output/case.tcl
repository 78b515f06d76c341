set top buffer_tree_output
set die {0 0 124.8 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 c_in 124.8 9.45 e_in 124.8 13.23 q0_out 13.2 0.0 q1_out 37.2 0.0 q2_out 61.2 0.0 q3_out 85.2 0.0 q4_out 109.2 0.0 q5_out 13.2 15.12 q6_out 37.2 15.12 q7_out 61.2 15.12 q8_out 85.2 15.12 q9_out 109.2 15.12}
set dont_touch_nets {}
set blockages {}
