set top reroute_detour
set die {0 0 76.8 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 5.67 a_in 0 9.45 b_in 0 13.23 m_out 76.8 1.89 f_out 76.8 5.67}
set dont_touch_nets {}
set blockages {}
set detours {fan far_reg:D 60}
