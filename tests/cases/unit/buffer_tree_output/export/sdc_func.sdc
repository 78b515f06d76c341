###############################################################################
# Created by write_sdc
###############################################################################
current_design buffer_tree_output
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {a_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {b_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {c_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {e_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q0_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q0_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q1_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q1_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q2_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q2_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q3_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q3_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q4_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q4_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q5_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q5_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q6_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q6_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q7_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q7_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q8_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q8_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {q9_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {q9_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {q0_out}]
set_load -pin_load 0.005000 [get_ports {q1_out}]
set_load -pin_load 0.005000 [get_ports {q2_out}]
set_load -pin_load 0.005000 [get_ports {q3_out}]
set_load -pin_load 0.005000 [get_ports {q4_out}]
set_load -pin_load 0.005000 [get_ports {q5_out}]
set_load -pin_load 0.005000 [get_ports {q6_out}]
set_load -pin_load 0.005000 [get_ports {q7_out}]
set_load -pin_load 0.005000 [get_ports {q8_out}]
set_load -pin_load 0.005000 [get_ports {q9_out}]
set_input_transition 0.050000 [get_ports {a_in}]
set_input_transition 0.050000 [get_ports {b_in}]
set_input_transition 0.050000 [get_ports {c_in}]
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {e_in}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 3.000000 [current_design]
