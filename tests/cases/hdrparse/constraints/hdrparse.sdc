source /opt/signoff/sdc.tcl

set line_period 8.8
set reg_period  10.0

# CLOCKS
create_clock -name clk_line -period $line_period [get_ports clk_line]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# LINE PORTS
set line_inputs  [get_ports {in_valid in_data[*] in_last in_empty[*] out_ready}]
set line_outputs [get_ports {in_ready out_valid out_length[*] out_flags[*] out_tags[*] out_vlan[*] out_ethertype[*]
  out_dscp[*] out_ttl[*] out_proto[*] out_src_ip[*] out_dst_ip[*] out_src_port[*] out_dst_port[*] out_tcp_flags[*]
  out_hdr_len[*] out_hash[*] out_hit out_rule[*] out_action[*]}]
set line_clock [at_mean_arrival clk_line]
set_input_delay  {*}$line_clock -max [expr {0.30 * $line_period}] $line_inputs
set_input_delay  {*}$line_clock -min [expr {0.02 * $line_period}] $line_inputs
set_output_delay {*}$line_clock -max [expr {0.30 * $line_period}] $line_outputs
set_output_delay {*}$line_clock -min 0.0 $line_outputs

# REGISTER BUS PORTS
set reg_inputs  [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ready reg_resp_valid reg_resp_error reg_rdata[*]}]
set reg_clock [at_mean_arrival clk_reg]
set_input_delay  {*}$reg_clock -max [expr {0.30 * $reg_period}] $reg_inputs
set_input_delay  {*}$reg_clock -min [expr {0.02 * $reg_period}] $reg_inputs
set_output_delay {*}$reg_clock -max [expr {0.30 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# RESETS
# Each raw reset reaches only its own reset synchroniser. Bound the release and drop the hold check.
set resets [get_ports {rst_line_n rst_reg_n}]
set_max_delay $line_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# The request and acknowledge of the register handshake, the held command and response they qualify,
# and the line reset that clears line_up in the register domain. Bound each to the line period and
# drop the hold check.
foreach {from to} {clk_reg clk_line clk_line clk_reg} {
  set_max_delay $line_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
