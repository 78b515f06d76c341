# Worst slack per endpoint, group and check of a netlist, with OpenSTA.

source $::env(PK_TABLES)
read_liberty $::env(PK_LIB)
read_verilog $::env(PK_NETLIST)
link_design $::env(PK_TOP)
read_spef $::env(PK_SPEF)
read_sdc $::env(PK_SDC)
pk_write_slacks $::env(PK_OUT)
exit 0
