###############################################################################
# Created by write_sdc
###############################################################################
current_design fanout_small_beside_buffer
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 4.600000 -clock [get_clocks {clk}] -add_delay [get_ports {a_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {b_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {c0_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {c1_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d0_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d1_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d2_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d3_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d4_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d5_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {en_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {g0_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {run_in}]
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
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {y0_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {y0_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {z_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {z_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {m0_out}]
set_load -pin_load 0.005000 [get_ports {m1_out}]
set_load -pin_load 0.005000 [get_ports {m2_out}]
set_load -pin_load 0.005000 [get_ports {m3_out}]
set_load -pin_load 0.005000 [get_ports {m4_out}]
set_load -pin_load 0.005000 [get_ports {m5_out}]
set_load -pin_load 0.005000 [get_ports {y0_out}]
set_load -pin_load 0.005000 [get_ports {z_out}]
set_input_transition 0.050000 [get_ports {a_in}]
set_input_transition 0.050000 [get_ports {b_in}]
set_input_transition 0.050000 [get_ports {c0_in}]
set_input_transition 0.050000 [get_ports {c1_in}]
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {d0_in}]
set_input_transition 0.050000 [get_ports {d1_in}]
set_input_transition 0.050000 [get_ports {d2_in}]
set_input_transition 0.050000 [get_ports {d3_in}]
set_input_transition 0.050000 [get_ports {d4_in}]
set_input_transition 0.050000 [get_ports {d5_in}]
set_input_transition 0.050000 [get_ports {en_in}]
set_input_transition 0.050000 [get_ports {g0_in}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_input_transition 0.050000 [get_ports {run_in}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
