package require penknife
pk::begin sdc_source_eval
pk::use_spare spare_and_0
pk::create_net eco_y
pk::disconnect spare_and_0 A
pk::disconnect spare_and_0 B
pk::disconnect y_q_reg D
pk::connect spare_and_0 A m
pk::connect spare_and_0 B s_in
pk::connect spare_and_0 X eco_y
pk::connect y_q_reg D eco_y
pk::end
