package require penknife
pk::begin t3_clock_pin_move
pk::disconnect mv_reg CLK
pk::connect mv_reg CLK ck_late
pk::end
