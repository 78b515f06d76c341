create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set_input_delay 1.0 -clock clk [get_ports {x_in rst_n}]
# Mapped straight onto spare_ff_0, the new bit on g_in meets setup at the slow
# corner with +0.200 ns and misses hold there by 0.010 ns.
set_input_delay -max 4.744 -clock clk [get_ports g_in]
set_input_delay -min 0.096 -clock clk [get_ports g_in]
set_output_delay -max 1.0 -clock clk [get_ports {flag out_x out_g}]
set_load 0.005 [all_outputs]
