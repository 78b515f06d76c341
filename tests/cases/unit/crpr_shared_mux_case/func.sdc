create_clock -name clk_a -period 1.0 [get_ports clk_a]
create_clock -name clk_b -period 1.2 [get_ports clk_b]
set_case_analysis 1 [get_ports sel]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 0.2 -clock clk_b [get_ports {a_in b_in rst_n}]
set_output_delay -max 0.2 -clock clk_b [get_ports {e_out n_out}]
set_load 0.005 [all_outputs]
