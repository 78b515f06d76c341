###############################################################################
# Created by write_sdc
###############################################################################
current_design inverted_state_output
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_a -period 5.000000 [get_ports {clk_a}]
set_propagated_clock [get_clocks {clk_a}]
create_clock -name clk_b -period 5.000000 [get_ports {clk_b}]
set_propagated_clock [get_clocks {clk_b}]
set_input_delay 1.000000 -clock [get_clocks {clk_a}] -add_delay [get_ports {a_in}]
set_input_delay 1.000000 -clock [get_clocks {clk_b}] -add_delay [get_ports {b_in}]
set_input_delay 1.000000 -clock [get_clocks {clk_a}] -add_delay [get_ports {rst_n}]
set_output_delay 1.000000 -clock [get_clocks {clk_a}] -rise -max -add_delay [get_ports {flag_a}]
set_output_delay 1.000000 -clock [get_clocks {clk_a}] -fall -max -add_delay [get_ports {flag_a}]
set_output_delay 1.000000 -clock [get_clocks {clk_a}] -rise -max -add_delay [get_ports {flag_b}]
set_output_delay 1.000000 -clock [get_clocks {clk_a}] -fall -max -add_delay [get_ports {flag_b}]
set_output_delay 1.000000 -clock [get_clocks {clk_b}] -rise -max -add_delay [get_ports {flag_c}]
set_output_delay 1.000000 -clock [get_clocks {clk_b}] -fall -max -add_delay [get_ports {flag_c}]
set_output_delay 1.000000 -clock [get_clocks {clk_b}] -rise -max -add_delay [get_ports {flag_d}]
set_output_delay 1.000000 -clock [get_clocks {clk_b}] -fall -max -add_delay [get_ports {flag_d}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {flag_a}]
set_load -pin_load 0.005000 [get_ports {flag_b}]
set_load -pin_load 0.005000 [get_ports {flag_c}]
set_load -pin_load 0.005000 [get_ports {flag_d}]
set_input_transition 0.050000 [get_ports {a_in}]
set_input_transition 0.050000 [get_ports {b_in}]
set_input_transition 0.050000 [get_ports {clk_a}]
set_input_transition 0.050000 [get_ports {clk_b}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
