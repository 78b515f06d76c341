set_clock_uncertainty -setup 0.15 [all_clocks]
set_max_fanout 6 [current_design]
