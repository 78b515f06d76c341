package require penknife
pk::begin reroute_sink
pk::disconnect u_tap A
pk::connect u_tap A line
pk::end
