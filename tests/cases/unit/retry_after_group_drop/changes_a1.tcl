package require penknife
pk::begin retry_after_group_drop
pk::create_net eco_net_1
pk::use_spare spare_and_a1
pk::disconnect spare_and_a1 A
pk::disconnect spare_and_a1 B
pk::disconnect b_q_reg D
pk::connect spare_and_a1 A b_in
pk::connect spare_and_a1 B g_in
pk::connect spare_and_a1 X eco_net_1
pk::connect b_q_reg D eco_net_1
pk::end
