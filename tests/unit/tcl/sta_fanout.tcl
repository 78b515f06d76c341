# Fanout check of a netlist with OpenSTA: the violators, then the worst pin,
# which the timer reports whether or not it fails.

read_liberty $::env(PK_LIB)
read_verilog $::env(PK_NETLIST)
link_design $::env(PK_TOP)
read_sdc $::env(PK_SDC)

sta::redirect_file_begin $::env(PK_OUT)
report_check_types -max_fanout -violators
report_check_types -max_fanout
sta::redirect_file_end
exit 0
