package require penknife
pk::begin retry_after_group_drop
pk::create_net eco_net_1
pk::use_spare spare_and_far
pk::disconnect spare_and_far A
pk::disconnect spare_and_far B
pk::disconnect b_q_reg D
pk::connect spare_and_far A b_in
pk::connect spare_and_far B g_in
pk::connect spare_and_far X eco_net_1
pk::connect b_q_reg D eco_net_1
pk::end
