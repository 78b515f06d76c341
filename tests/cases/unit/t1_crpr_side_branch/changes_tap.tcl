package require penknife
pk::begin t1_crpr_side_branch
pk::use_spare spare_inv_0
pk::disconnect spare_inv_0 A
pk::connect spare_inv_0 A n_far
pk::end
