create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk [get_ports {a_in b_in c_in d_in e1_in e2_in f_in g_in h_in i_in j_in k_in m_in rst_n}]
set_output_delay -max 1.0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]
