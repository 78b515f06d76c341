package require penknife
pk::begin reroute_detour
pk::disconnect far_reg D
pk::connect far_reg D b_in
pk::end
