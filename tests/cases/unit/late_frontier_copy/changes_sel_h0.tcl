package require penknife
pk::begin late_frontier_copy
pk::use_spare spare_and_0
pk::disconnect spare_and_0 A
pk::disconnect spare_and_0 B
pk::disconnect x_q_reg D
pk::connect spare_and_0 A d_in
pk::connect spare_and_0 B sel_h0
pk::create_net eco_x_d
pk::connect spare_and_0 X eco_x_d
pk::connect x_q_reg D eco_x_d
pk::end
