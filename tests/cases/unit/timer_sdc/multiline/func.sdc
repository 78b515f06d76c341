create_clock -name clk -period 2.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_max_fanout 6 [current_design]

set_input_delay 0.8 -clock clk [get_ports rst_n]
set_input_delay 1.5 -clock clk [get_ports {s_in r_in}]
set_input_delay 0.5 -clock clk [get_ports {en_in run_in x0_in x1_in d0_in d1_in d2_in d3_in d4_in}]

# m_in and p_in are held for two cycles
set_input_delay 2.5 -clock clk [get_ports {m_in p_in}]
set_multicycle_path 2 -setup -from [get_ports {m_in p_in}]
set_multicycle_path 1 -hold -from [get_ports {m_in p_in}]

# Host interface clocks, asynchronous to clk
create_clock -name vclk_a -period 4.0
create_clock -name vclk_b -period 4.0
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks {vclk_a vclk_b}]
set_false_path -setup -to [get_clocks {vclk_a vclk_b}]

# en_q_reg, v_q_reg and z_q_reg sample quasi-static levels
set_false_path -to [get_pins {en_q_reg/D v_q_reg/D z_q_reg/D}]
