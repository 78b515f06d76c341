###############################################################################
# Created by write_sdc
###############################################################################
current_design tie_net_fanout
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d0}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d1}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t0_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t0_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t1_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t1_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t2_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t2_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t3_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t3_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t4_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t4_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t5_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t5_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t6_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t6_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t7_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t7_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {t8_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {t8_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {t0_out}]
set_load -pin_load 0.005000 [get_ports {t1_out}]
set_load -pin_load 0.005000 [get_ports {t2_out}]
set_load -pin_load 0.005000 [get_ports {t3_out}]
set_load -pin_load 0.005000 [get_ports {t4_out}]
set_load -pin_load 0.005000 [get_ports {t5_out}]
set_load -pin_load 0.005000 [get_ports {t6_out}]
set_load -pin_load 0.005000 [get_ports {t7_out}]
set_load -pin_load 0.005000 [get_ports {t8_out}]
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {d0}]
set_input_transition 0.050000 [get_ports {d1}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
