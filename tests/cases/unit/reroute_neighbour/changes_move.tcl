package require penknife
pk::begin reroute_neighbour
pk::disconnect u_tap A
pk::connect u_tap A hot
pk::end
