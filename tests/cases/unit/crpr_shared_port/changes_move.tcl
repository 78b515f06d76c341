package require penknife
pk::begin crpr_shared_port
pk::disconnect u_cap_buf A
pk::connect u_cap_buf A d_in
pk::end
