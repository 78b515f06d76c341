###############################################################################
# Created by write_sdc
###############################################################################
current_design late_frontier_gate_small_gain
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1.250000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.200000 -clock [get_clocks {clk}] -add_delay [get_ports {a_in}]
set_input_delay 0.200000 -clock [get_clocks {clk}] -add_delay [get_ports {b_in}]
set_input_delay 0.200000 -clock [get_clocks {clk}] -add_delay [get_ports {d_in}]
set_input_delay 0.200000 -clock [get_clocks {clk}] -add_delay [get_ports {mask_in}]
set_input_delay 0.200000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m0_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m0_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m1_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m1_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m2_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m2_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m3_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m3_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m4_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m4_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {m5_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {m5_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {w_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {w_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {x_out}]
set_output_delay 0.200000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {x_out}]
set_multicycle_path -hold\
    -to [get_pins {w_q_reg/D}] 2
set_multicycle_path -hold\
    -to [list [get_ports {m0_out}]\
           [get_ports {m1_out}]\
           [get_ports {m2_out}]\
           [get_ports {m3_out}]\
           [get_ports {m4_out}]\
           [get_ports {m5_out}]] 1
set_multicycle_path -setup\
    -to [get_pins {w_q_reg/D}] 3
set_multicycle_path -setup\
    -to [list [get_ports {m0_out}]\
           [get_ports {m1_out}]\
           [get_ports {m2_out}]\
           [get_ports {m3_out}]\
           [get_ports {m4_out}]\
           [get_ports {m5_out}]] 2
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {m0_out}]
set_load -pin_load 0.005000 [get_ports {m1_out}]
set_load -pin_load 0.005000 [get_ports {m2_out}]
set_load -pin_load 0.005000 [get_ports {m3_out}]
set_load -pin_load 0.005000 [get_ports {m4_out}]
set_load -pin_load 0.005000 [get_ports {m5_out}]
set_load -pin_load 0.005000 [get_ports {w_out}]
set_load -pin_load 0.005000 [get_ports {x_out}]
set_input_transition 0.050000 [get_ports {a_in}]
set_input_transition 0.050000 [get_ports {b_in}]
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {d_in}]
set_input_transition 0.050000 [get_ports {mask_in}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
