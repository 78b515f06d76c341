###############################################################################
# Created by write_sdc
###############################################################################
current_design dont_touch_net_candidate
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {m_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {mode_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {mode_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {p_out[0]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {p_out[0]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {p_out[1]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {p_out[1]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {p_out[2]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {p_out[2]}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {mode_out}]
set_load -pin_load 0.005000 [get_ports {p_out[2]}]
set_load -pin_load 0.005000 [get_ports {p_out[1]}]
set_load -pin_load 0.005000 [get_ports {p_out[0]}]
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {m_in}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
