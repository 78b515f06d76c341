package require penknife
pk::begin crpr_shared_root
pk::disconnect u_cap_buf A
pk::connect u_cap_buf A far_d
pk::end
