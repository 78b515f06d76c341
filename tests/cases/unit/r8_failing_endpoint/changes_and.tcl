package require penknife
pk::begin r8_failing_endpoint
pk::use_spare spare_and_0
pk::disconnect spare_and_0 A
pk::disconnect spare_and_0 B
pk::disconnect e_q_reg D
pk::connect spare_and_0 A e_d
pk::connect spare_and_0 B en_q
pk::create_net eco_e_d
pk::connect spare_and_0 X eco_e_d
pk::connect e_q_reg D eco_e_d
pk::end
