package require penknife
pk::begin timer_sdc
pk::use_spare spare_and_0
pk::create_net eco_z
pk::disconnect spare_and_0 A
pk::disconnect spare_and_0 B
pk::disconnect z_q_reg D
pk::connect spare_and_0 A s_in
pk::connect spare_and_0 B r_in
pk::connect spare_and_0 X eco_z
pk::connect z_q_reg D eco_z
pk::end
