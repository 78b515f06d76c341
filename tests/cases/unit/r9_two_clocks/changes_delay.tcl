package require penknife
pk::begin r9_two_clocks
pk::create_instance eco_dly_0 sg13g2_dlygate4sd3_1 -at {4.80 7.56}
pk::create_net eco_v
pk::disconnect u_y B
pk::connect eco_dly_0 A v
pk::connect eco_dly_0 X eco_v
pk::connect u_y B eco_v
pk::end
