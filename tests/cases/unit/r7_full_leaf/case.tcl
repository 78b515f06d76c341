set top r7_full_leaf
set die {0 0 76.8 30.24}
set modes {func}
set ports {clk 38.4 30.24 rst_n 76.8 28.35 din 0 1.89 flag 0 5.67}
set dont_touch_nets {}
set blockages {}
