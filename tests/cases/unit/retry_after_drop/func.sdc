create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk [get_ports {rst_n c_in e_in g_in}]
# a_q_reg/D fails setup at the slow corner already
set_input_delay 4.9 -clock clk [get_ports a_in]
# b_q_reg/D meets with its and2 on spare_and_near and misses on spare_and_far
set_input_delay 4.58 -clock clk [get_ports b_in]
set_output_delay -max 1.0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]
