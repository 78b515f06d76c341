###############################################################################
# Created by write_sdc
###############################################################################
current_design retry_after_group_drop
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 4.900000 -clock [get_clocks {clk}] -add_delay [get_ports {a_in}]
set_input_delay 4.600000 -clock [get_clocks {clk}] -add_delay [get_ports {b_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {c_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d_in}]
set_input_delay 4.640000 -clock [get_clocks {clk}] -add_delay [get_ports {e2_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {en_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {g_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {run_in}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {a1_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {a1_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {a2_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {a2_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {b_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {b_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m0_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m0_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m1_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m1_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m2_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m2_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m3_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m3_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m4_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m4_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m5_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m5_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m6_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m6_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m7_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m7_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {a1_out}]
set_load -pin_load 0.005000 [get_ports {a2_out}]
set_load -pin_load 0.005000 [get_ports {b_out}]
set_load -pin_load 0.005000 [get_ports {m0_out}]
set_load -pin_load 0.005000 [get_ports {m1_out}]
set_load -pin_load 0.005000 [get_ports {m2_out}]
set_load -pin_load 0.005000 [get_ports {m3_out}]
set_load -pin_load 0.005000 [get_ports {m4_out}]
set_load -pin_load 0.005000 [get_ports {m5_out}]
set_load -pin_load 0.005000 [get_ports {m6_out}]
set_load -pin_load 0.005000 [get_ports {m7_out}]
set_input_transition 0.050000 [get_ports {a_in}]
set_input_transition 0.050000 [get_ports {b_in}]
set_input_transition 0.050000 [get_ports {c_in}]
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {d_in}]
set_input_transition 0.050000 [get_ports {e2_in}]
set_input_transition 0.050000 [get_ports {en_in}]
set_input_transition 0.050000 [get_ports {g_in}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_input_transition 0.050000 [get_ports {run_in}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
