set_clock_uncertainty -setup 0.15 [all_clocks]
set_max_fanout 6 [current_design]

# v_q_reg samples a quasi-static level
set_false_path -to [get_pins v_q_reg/D]
