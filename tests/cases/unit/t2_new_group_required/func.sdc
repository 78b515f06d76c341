create_clock -name clk -period 2.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 0.8 -clock clk [get_ports rst_n]
# s_in leaves z_q_reg/D about 36 ps of setup slack at the slow corner
set_input_delay 1.9 -clock clk [get_ports s_in]

# m_in is held for two cycles
set_input_delay 2.5 -clock clk [get_ports m_in]
set_multicycle_path 2 -setup -from [get_ports m_in]
set_multicycle_path 1 -hold -from [get_ports m_in]
