set top t4_gate_pairing
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 en_a 0 9.45 en_b 0 13.23 d_in 0 11.34 r_out 57.6 1.89 w_out 57.6 5.67 k_out 57.6 9.45}
set dont_touch_nets {}
set blockages {}
