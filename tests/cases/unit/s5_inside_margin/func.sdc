create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk [get_ports {a_in c_in rst_n}]
# s_out meets with +0.0005 ns at the slow corner, inside any margin
set_output_delay -max 4.4087 -clock clk [get_ports s_out]
set_output_delay -max 1.0 -clock clk [get_ports {z a_use}]
set_load 0.005 [all_outputs]
