create_clock -name clk -period 2.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 0.15 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_input_delay 0.8 -clock clk [get_ports rst_n]
set_input_delay 1.5 -clock clk [get_ports {s_in r_in}]
set_input_delay 0.5 -clock clk [get_ports {en_in run_in x0_in x1_in d0_in d1_in d2_in d3_in d4_in}]

# m_in and p_in are held for two cycles
set_input_delay 2.5 -clock clk [get_ports {m_in p_in}]
set_multicycle_path 2 -setup -from [get_ports {m_in p_in}]
set_multicycle_path 1 -hold -from [get_ports {m_in p_in}]

# Host inputs reported apart
group_path -name host_in -from [get_ports {s_in r_in}]

set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
