create_clock -name clk -period 1.25 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 0.2 -clock clk [get_ports {rst_n a_in b_in d_in mask_in}]
set_output_delay -max 0.2 -clock clk [all_outputs]
set_load 0.005 [all_outputs]

# The mask outputs are sampled every second cycle and w_q_reg every third
set_multicycle_path 2 -setup -to [get_ports {m0_out m1_out m2_out m3_out m4_out m5_out}]
set_multicycle_path 1 -hold -to [get_ports {m0_out m1_out m2_out m3_out m4_out m5_out}]
set_multicycle_path 3 -setup -to [get_pins w_q_reg/D]
set_multicycle_path 2 -hold -to [get_pins w_q_reg/D]
