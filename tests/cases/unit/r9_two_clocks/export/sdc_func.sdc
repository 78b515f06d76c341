###############################################################################
# Created by write_sdc
###############################################################################
current_design r9_two_clocks
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name rb_clk -period 2.000000 [get_ports {rb_clk}]
set_propagated_clock [get_clocks {rb_clk}]
create_clock -name eg_clk -period 2.000000 [get_ports {eg_clk}]
set_propagated_clock [get_clocks {eg_clk}]
set_input_delay 1.500000 -clock [get_clocks {rb_clk}] -add_delay [get_ports {cfg_in}]
set_input_delay 0.800000 -clock [get_clocks {eg_clk}] -add_delay [get_ports {rst_n}]
set_input_delay 0.800000 -clock [get_clocks {eg_clk}] -add_delay [get_ports {v_in}]
set_output_delay 0.500000 -clock [get_clocks {eg_clk}] -rise -max -add_delay [get_ports {y_out}]
set_output_delay 0.500000 -clock [get_clocks {eg_clk}] -fall -max -add_delay [get_ports {y_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {y_out}]
set_input_transition 0.050000 [get_ports {cfg_in}]
set_input_transition 0.050000 [get_ports {eg_clk}]
set_input_transition 0.050000 [get_ports {rb_clk}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_input_transition 0.050000 [get_ports {v_in}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
