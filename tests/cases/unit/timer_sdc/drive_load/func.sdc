create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty 0.05 [get_clocks clk]

set_input_delay 0.8 -clock clk [get_ports rst_n]
set_input_delay 1.0 -clock clk [get_ports {s_in r_in}]
set_input_delay 0.5 -clock clk [get_ports {m_in p_in en_in run_in x0_in x1_in d0_in d1_in d2_in d3_in d4_in}]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.295 [get_ports s_in]

set_timing_derate -late 1.05
set_timing_derate -early 0.95
