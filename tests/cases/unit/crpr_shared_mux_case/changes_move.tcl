package require penknife
pk::begin crpr_shared_mux_case
pk::disconnect u_cap_buf A
pk::connect u_cap_buf A near_q
pk::end
