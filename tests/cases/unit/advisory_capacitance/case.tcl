set top advisory_capacitance
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 p_in 0 9.45 q_in 0 13.23 en_in 0 11.34 out_e 57.6 1.89 out_en 57.6 5.67}
set dont_touch_nets {}
set blockages {}
