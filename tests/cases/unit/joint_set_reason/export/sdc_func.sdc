###############################################################################
# Created by write_sdc
###############################################################################
current_design joint_set_reason
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {a_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {b_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {c_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {d_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {e1_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {e2_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {f_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {g_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {h_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {i_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {j_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {k_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {m_in}]
set_input_delay 1.000000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {e_out[0]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {e_out[0]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {e_out[1]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {e_out[1]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {e_out[2]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {e_out[2]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {e_out[3]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {e_out[3]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {e_out[4]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {e_out[4]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {e_out[5]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {e_out[5]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {e_out[6]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {e_out[6]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {e_out[7]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {e_out[7]}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {r_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {r_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {s_out}]
set_output_delay 1.000000 -clock [get_clocks {clk}] -fall -max -add_delay [get_ports {s_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.005000 [get_ports {r_out}]
set_load -pin_load 0.005000 [get_ports {s_out}]
set_load -pin_load 0.005000 [get_ports {e_out[7]}]
set_load -pin_load 0.005000 [get_ports {e_out[6]}]
set_load -pin_load 0.005000 [get_ports {e_out[5]}]
set_load -pin_load 0.005000 [get_ports {e_out[4]}]
set_load -pin_load 0.005000 [get_ports {e_out[3]}]
set_load -pin_load 0.005000 [get_ports {e_out[2]}]
set_load -pin_load 0.005000 [get_ports {e_out[1]}]
set_load -pin_load 0.005000 [get_ports {e_out[0]}]
set_input_transition 0.050000 [get_ports {a_in}]
set_input_transition 0.050000 [get_ports {b_in}]
set_input_transition 0.050000 [get_ports {c_in}]
set_input_transition 0.050000 [get_ports {clk}]
set_input_transition 0.050000 [get_ports {d_in}]
set_input_transition 0.050000 [get_ports {e1_in}]
set_input_transition 0.050000 [get_ports {e2_in}]
set_input_transition 0.050000 [get_ports {f_in}]
set_input_transition 0.050000 [get_ports {g_in}]
set_input_transition 0.050000 [get_ports {h_in}]
set_input_transition 0.050000 [get_ports {i_in}]
set_input_transition 0.050000 [get_ports {j_in}]
set_input_transition 0.050000 [get_ports {k_in}]
set_input_transition 0.050000 [get_ports {m_in}]
set_input_transition 0.050000 [get_ports {rst_n}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
