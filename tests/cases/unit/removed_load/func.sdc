create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_clock_uncertainty -hold 0.2555 [get_clocks clk]

set_input_delay 1.0 -clock clk [get_ports {rst_n sel d_in x0 y0 x1 y1 w0 w1}]
set_input_delay 4.67 -clock clk [get_ports p_in]
set_output_delay 1.0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]
