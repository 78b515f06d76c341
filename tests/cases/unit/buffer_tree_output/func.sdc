create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_max_fanout 3 [current_design]

set_input_delay 1.0 -clock clk [get_ports {rst_n a_in b_in c_in e_in}]
set_output_delay -max 1.0 -clock clk [get_ports q*_out]
set_load 0.005 [all_outputs]
