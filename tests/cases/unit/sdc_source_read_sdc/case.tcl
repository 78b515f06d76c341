set top sdc_source_read_sdc
set die {0 0 38.4 15.12}
set modes {func}
set ports {clk 0 1.89 rst_n 0 9.45 m_in 0 7.56 s_in 0 5.67 y_out 38.4 1.89 z_out 38.4 9.45}
set dont_touch_nets {}
set blockages {}
