create_clock -name clk -period 2.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0.8 -clock clk [get_ports rst_n]
set_input_delay 1.2 -clock clk [get_ports s_in]
set_input_delay 0.5 -clock clk [get_ports {m_in p_in en_in run_in x0_in x1_in d0_in d1_in d2_in d3_in d4_in}]

# r_in comes from a host clock of the same period
create_clock -name vclk -period 2.0
set_input_delay 0.8 -clock vclk [get_ports r_in]

set_clock_uncertainty 0.05 [get_clocks {clk vclk}]
set_clock_uncertainty -from [get_clocks vclk] -to [get_clocks clk] -setup 0.5
set_clock_uncertainty -from [get_clocks vclk] -to [get_clocks clk] -hold 0.3

set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
