###############################################################################
# Created by write_sdc
###############################################################################
current_design exception_multicycle
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_a -period 5.000000 [get_ports {clk_a}]
set_propagated_clock [get_clocks {clk_a}]
create_clock -name clk_b -period 5.000000 [get_ports {clk_b}]
set_propagated_clock [get_clocks {clk_b}]
set_input_delay 1.000000 -clock [get_clocks {clk_a}] -add_delay [get_ports {a_in}]
set_input_delay 1.000000 -clock [get_clocks {clk_b}] -add_delay [get_ports {b_in}]
set_input_delay 1.000000 -clock [get_clocks {clk_b}] -add_delay [get_ports {c_in}]
set_input_delay 1.000000 -clock [get_clocks {clk_a}] -add_delay [get_ports {rst_n}]
set_output_delay 1.000000 -clock [get_clocks {clk_a}] -add_delay [get_ports {a_out}]
set_output_delay 1.000000 -clock [get_clocks {clk_a}] -add_delay [get_ports {b_out}]
set_output_delay 1.000000 -clock [get_clocks {clk_b}] -add_delay [get_ports {c_out}]
set_multicycle_path -setup\
    -from [get_clocks {clk_a}]\
    -to [get_clocks {clk_b}] 2
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {a_out}]
set_load -pin_load 0.005000 [get_ports {b_out}]
set_load -pin_load 0.005000 [get_ports {c_out}]
set_input_transition 0.050000 [get_ports {a_in}]
set_input_transition 0.050000 [get_ports {b_in}]
set_input_transition 0.050000 [get_ports {c_in}]
set_input_transition 0.050000 [get_ports {clk_a}]
set_input_transition 0.050000 [get_ports {clk_b}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
