create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk [get_ports {rst_n en_in run_in d_in c_in g_in}]
# a1_q_reg/D fails setup at the slow corner already
set_input_delay 4.9 -clock clk [get_ports a_in]
# a2_q_reg/D and b_q_reg/D meet only with their and2 on spare_and_near
set_input_delay 4.64 -clock clk [get_ports e2_in]
set_input_delay 4.6 -clock clk [get_ports b_in]
set_output_delay -max 1.0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]
