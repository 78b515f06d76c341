package require penknife
pk::begin advisory_swap_budget
pk::create_net eco_net_1
pk::use_spare spare_and4_far
pk::disconnect spare_and4_far A
pk::disconnect spare_and4_far B
pk::disconnect spare_and4_far C
pk::disconnect spare_and4_far D
pk::disconnect z_q_reg D
pk::connect spare_and4_far A c1
pk::connect spare_and4_far B c2
pk::connect spare_and4_far C c3
pk::connect spare_and4_far D a_in
pk::connect spare_and4_far X eco_net_1
pk::connect z_q_reg D eco_net_1
pk::remove_instance u_zbuf
pk::remove_net z_d
pk::end
