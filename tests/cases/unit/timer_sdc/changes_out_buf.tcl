package require penknife
pk::begin timer_sdc
pk::use_spare spare_buf_0
pk::create_net eco_zq
pk::disconnect spare_buf_0 A
pk::disconnect z_q_reg Q
pk::connect z_q_reg Q eco_zq
pk::connect spare_buf_0 A eco_zq
pk::connect spare_buf_0 X z_out
pk::end
