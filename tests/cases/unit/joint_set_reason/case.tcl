set top joint_set_reason
set die {0 0 48.0 22.68}
set modes {func}
set ports {clk 0 1.89 rst_n 0 3.78 a_in 0 5.67 b_in 0 7.56 c_in 0 9.45 d_in 0 11.34 e1_in 24.0 22.68 e2_in 28.8 22.68 f_in 19.2 22.68 h_in 0 13.23 i_in 0 15.12 j_in 0 17.01 k_in 0 18.90 m_in 0 20.79 g_in 0 22.68 r_out 48.0 1.89 s_out 48.0 3.78 e_out[0] 48.0 5.67 e_out[1] 48.0 7.56 e_out[2] 48.0 9.45 e_out[3] 48.0 11.34 e_out[4] 48.0 13.23 e_out[5] 48.0 15.12 e_out[6] 48.0 17.01 e_out[7] 48.0 18.90}
set dont_touch_nets {}
set blockages {}
