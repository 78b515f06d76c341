create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk [get_ports {rst_n en_in run_in d0_in d1_in d2_in d3_in d4_in d5_in d6_in h_in k_in c0_in c1_in g0_in b_in}]
# a_in leaves too little of the cycle for an xor2 before z_q_reg/D
set_input_delay 4.7 -clock clk [get_ports a_in]
set_output_delay -max 1.0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]
