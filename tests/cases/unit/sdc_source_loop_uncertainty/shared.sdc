create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [all_clocks]
foreach clock [all_clocks] { set_clock_uncertainty -setup 0.15 [get_clocks $clock] }
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 0.8 -clock clk [get_ports rst_n]
set_input_delay 1.5 -clock clk [get_ports s_in]

# m_in is held for two cycles
set_input_delay 2.5 -clock clk [get_ports m_in]
set_multicycle_path 2 -setup -from [get_ports m_in]
set_multicycle_path 1 -hold -from [get_ports m_in]
