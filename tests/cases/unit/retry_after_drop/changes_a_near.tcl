package require penknife
pk::begin retry_after_drop
pk::create_net eco_net_1
pk::use_spare spare_and_near
pk::disconnect spare_and_near A
pk::disconnect spare_and_near B
pk::disconnect a_q_reg D
pk::connect spare_and_near A a_in
pk::connect spare_and_near B e_in
pk::connect spare_and_near X eco_net_1
pk::connect a_q_reg D eco_net_1
pk::end
