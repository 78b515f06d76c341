set constraints [file dirname [info script]]
create_clock -name clk -period 2.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0.05 [all_clocks]

set_input_delay 0.8 -clock clk [get_ports rst_n]
set_input_delay 1.5 -clock clk [get_ports {s_in r_in}]
set_input_delay 0.5 -clock clk [get_ports {en_in run_in x0_in x1_in d0_in d1_in d2_in d3_in d4_in}]

# m_in and p_in are held for two cycles
set_input_delay 2.5 -clock clk [get_ports {m_in p_in}]
set_multicycle_path 2 -setup -from [get_ports {m_in p_in}]
set_multicycle_path 1 -hold -from [get_ports {m_in p_in}]

source [file join $constraints shared.sdc]
