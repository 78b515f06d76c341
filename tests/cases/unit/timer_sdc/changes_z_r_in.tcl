package require penknife
pk::begin timer_sdc
pk::disconnect z_q_reg D
pk::connect z_q_reg D r_in
pk::end
