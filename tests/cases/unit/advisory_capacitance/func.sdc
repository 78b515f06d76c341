create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
# Below the input pin of a register and a short wire, so every changed net breaks it
set_max_capacitance 0.002 [current_design]

set_input_delay 1.0 -clock clk [get_ports {p_in q_in en_in rst_n}]
set_output_delay -max 1.0 -clock clk [get_ports {out_e out_en}]
set_load 0.005 [all_outputs]
