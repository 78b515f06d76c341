yosys -import

# Inputs from the environment
set rtl $::env(PK_RTL)
set netlist $::env(PK_NETLIST)
set top $::env(PK_TOP)
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# SYNTHESIS
read_verilog $rtl
hierarchy -check -top $top
synth -top $top

# Registers named after their RTL registers, as the stock flow names them
yosys rename -wire

dfflibmap -liberty $lib
abc -liberty $lib
opt_clean

# Each instance of a submodule keeps its own gates, as a hierarchical
# synthesis run leaves them, so no opt_merge after the flatten.
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $netlist
