package require penknife
pk::begin retry_after_group_drop
pk::create_net eco_net_1
pk::use_spare spare_and_near
pk::disconnect spare_and_near A
pk::disconnect spare_and_near B
pk::disconnect b_q_reg D
pk::connect spare_and_near A b_in
pk::connect spare_and_near B g_in
pk::connect spare_and_near X eco_net_1
pk::connect b_q_reg D eco_net_1
pk::end
