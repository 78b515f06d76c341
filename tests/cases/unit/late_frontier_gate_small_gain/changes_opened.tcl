package require penknife
pk::begin late_frontier_gate_small_gain
pk::use_spare spare_xor_0
pk::use_spare spare_and_0
pk::disconnect spare_xor_0 A
pk::disconnect spare_xor_0 B
pk::disconnect spare_and_0 A
pk::disconnect spare_and_0 B
pk::disconnect x_q_reg D
pk::connect spare_xor_0 A a
pk::connect spare_xor_0 B b
pk::create_net eco_par
pk::connect spare_xor_0 X eco_par
pk::connect spare_and_0 A d_in
pk::connect spare_and_0 B eco_par
pk::create_net eco_x_d
pk::connect spare_and_0 X eco_x_d
pk::connect x_q_reg D eco_x_d
pk::end
