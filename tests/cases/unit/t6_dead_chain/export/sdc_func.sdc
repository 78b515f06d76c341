###############################################################################
# Created by write_sdc
###############################################################################
current_design t6_dead_chain
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[0]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[10]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[11]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[1]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[2]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[3]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[4]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[5]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[6]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[7]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[8]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {hdr[9]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {key[0]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {key[1]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {key[2]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {key[3]}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {match}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {match}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {tag[0]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {tag[0]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {tag[1]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {tag[1]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {tag[2]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {tag[2]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {tag[3]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {tag[3]}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {match}]
set_load -pin_load 0.005000 [get_ports {tag[3]}]
set_load -pin_load 0.005000 [get_ports {tag[2]}]
set_load -pin_load 0.005000 [get_ports {tag[1]}]
set_load -pin_load 0.005000 [get_ports {tag[0]}]
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_input_transition 0.050000 [get_ports {hdr[11]}]
set_input_transition 0.050000 [get_ports {hdr[10]}]
set_input_transition 0.050000 [get_ports {hdr[9]}]
set_input_transition 0.050000 [get_ports {hdr[8]}]
set_input_transition 0.050000 [get_ports {hdr[7]}]
set_input_transition 0.050000 [get_ports {hdr[6]}]
set_input_transition 0.050000 [get_ports {hdr[5]}]
set_input_transition 0.050000 [get_ports {hdr[4]}]
set_input_transition 0.050000 [get_ports {hdr[3]}]
set_input_transition 0.050000 [get_ports {hdr[2]}]
set_input_transition 0.050000 [get_ports {hdr[1]}]
set_input_transition 0.050000 [get_ports {hdr[0]}]
set_input_transition 0.050000 [get_ports {key[3]}]
set_input_transition 0.050000 [get_ports {key[2]}]
set_input_transition 0.050000 [get_ports {key[1]}]
set_input_transition 0.050000 [get_ports {key[0]}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
