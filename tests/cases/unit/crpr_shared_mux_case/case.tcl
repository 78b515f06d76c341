set top crpr_shared_mux_case
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk_a 0 1.89 clk_b 0 3.78 sel 0 11.34 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 e_out 57.6 1.89 n_out 57.6 5.67}
set dont_touch_nets {}
set blockages {}
