###############################################################################
# Created by write_sdc
###############################################################################
current_design t2_new_group_required
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 2.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 2.500000 -clock [get_clocks {clk}] -add_delay [get_ports {m_in}]
set_input_delay 0.800000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_input_delay 1.900000 -clock [get_clocks {clk}] -add_delay [get_ports {s_in}]
set_multicycle_path -hold\
    -from [get_ports {m_in}] 1
set_multicycle_path -setup\
    -from [get_ports {m_in}] 2
###############################################################################
# Environment
###############################################################################
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {m_in}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_input_transition 0.050000 [get_ports {s_in}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
