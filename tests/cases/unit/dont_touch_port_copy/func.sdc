create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk [get_ports {rst_n cfg_en d0_in d1_in d2_in d3_in d4_in d5_in d6_in d7_in c0_in c1_in g0_in g1_in}]
set_output_delay -max 1.0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]
