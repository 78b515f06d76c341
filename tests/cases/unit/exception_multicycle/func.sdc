create_clock -name clk_a -period 5.0 [get_ports clk_a]
create_clock -name clk_b -period 5.0 [get_ports clk_b]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk_a [get_ports {rst_n a_in}]
# b_in is launched by clk_b, so b_q_reg/D has no clk_a row in the reference
set_input_delay 1.0 -clock clk_b [get_ports {b_in c_in}]
set_output_delay 1.0 -clock clk_a [get_ports {a_out b_out}]
set_output_delay 1.0 -clock clk_b [get_ports c_out]
set_load 0.005 [all_outputs]

set_multicycle_path 2 -setup -from [get_clocks clk_a] -to [get_clocks clk_b]
