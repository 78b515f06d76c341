set top dont_touch_net_candidate
set die {0 0 38.4 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 m_in 0 9.45 mode_out 38.4 13.23 p_out[0] 38.4 1.89 p_out[1] 38.4 5.67 p_out[2] 38.4 9.45}
set dont_touch_nets {mode}
set blockages {}
