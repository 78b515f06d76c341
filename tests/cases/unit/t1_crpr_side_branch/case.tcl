set top t1_crpr_side_branch
set die {0 0 96.0 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 e_out 96.0 1.89}
set dont_touch_nets {}
set blockages {}
