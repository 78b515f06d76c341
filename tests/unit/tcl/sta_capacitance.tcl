# Capacitance check of a netlist on its wires with OpenSTA: the violators, then
# the worst pin, which the timer reports whether or not it fails.

read_liberty $::env(PK_LIB)
read_verilog $::env(PK_NETLIST)
link_design $::env(PK_TOP)
read_spef $::env(PK_SPEF)
read_sdc $::env(PK_SDC)

sta::redirect_file_begin $::env(PK_OUT)
report_check_types -max_capacitance -violators -digits 4
report_check_types -max_capacitance -digits 4
sta::redirect_file_end
exit 0
