create_clock -name clk -period 2.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 0.8 -clock clk [get_ports {s_in rst_n}]
set_output_delay -max 0.5 -clock clk [get_ports y_out]
set_load 0.005 [all_outputs]

# m_in is held for two cycles
set_input_delay 2.5 -clock clk [get_ports m_in]
set_multicycle_path 2 -setup -from [get_ports m_in]
set_multicycle_path 1 -hold -from [get_ports m_in]
