package require penknife
pk::begin s6_multicycle_group
pk::create_instance eco_dly_0 sg13g2_dlygate4sd3_1 -at {4.80 7.56}
pk::create_net eco_s
pk::disconnect u_y B
pk::connect eco_dly_0 A s
pk::connect eco_dly_0 X eco_s
pk::connect u_y B eco_s
pk::end
