create_clock -name rb_clk -period 2.0 [get_ports rb_clk]
create_clock -name eg_clk -period 2.0 [get_ports eg_clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# register bus
set_input_delay 1.5 -clock rb_clk [get_ports cfg_in]

# egress
set_input_delay 0.8 -clock eg_clk [get_ports {v_in rst_n}]
set_output_delay -max 0.5 -clock eg_clk [get_ports y_out]
set_load 0.005 [all_outputs]
