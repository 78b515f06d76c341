create_clock -name clk_a -period 5.0 [get_ports clk_a]
create_clock -name clk_b -period 5.0 [get_ports clk_b]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# clk_a
set_input_delay 1.0 -clock clk_a [get_ports {a_in rst_n}]
set_output_delay -max 1.0 -clock clk_a [get_ports {flag_a flag_b}]

# clk_b
set_input_delay 1.0 -clock clk_b [get_ports b_in]
set_output_delay -max 1.0 -clock clk_b [get_ports {flag_c flag_d}]

set_load 0.005 [all_outputs]
