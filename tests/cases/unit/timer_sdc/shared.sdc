set_input_transition 0.05 [all_inputs]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

read_sdc [file join [file dirname [info script]] limits.sdc]
