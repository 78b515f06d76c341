create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk [get_ports {rst_n c1 c2 c3}]
# z_q_reg's and4 meets setup at the slow corner on spare_and4_near and misses
# on spare_and4_far, whose wire runs across the block and back
set_input_delay -max 4.5 -clock clk [get_ports a_in]
set_input_delay -min 1.0 -clock clk [get_ports a_in]
set_output_delay -max 1.0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]
