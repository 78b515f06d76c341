source /opt/signoff/sdc.tcl

# The mode files set pktbuf_mode. The flow reads this file alone and times both egress sources.
if {![info exists pktbuf_mode]} {
  set pktbuf_mode both
}

set in_period    6.0
set eg_a_period  7.5
set eg_b_period  10.0
set reg_period   7.0

# CLOCKS
create_clock -name clk_in   -period $in_period   [get_ports clk_in]
create_clock -name clk_eg_a -period $eg_a_period [get_ports clk_eg_a]
create_clock -name clk_eg_b -period $eg_b_period [get_ports clk_eg_b]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# EGRESS CLOCK MUX
switch $pktbuf_mode {
  eg_a {
    # mode eg_a runs egress from clk_eg_a
    set_case_analysis 0 [get_ports eg_clk_sel]
    set eg_clocks clk_eg_a
  }
  eg_b {
    # mode eg_b runs egress from clk_eg_b
    set_case_analysis 1 [get_ports eg_clk_sel]
    set eg_clocks clk_eg_b
  }
  default {
    # Both sources reach the egress registers through u_eg_clk_mux, one at a time, so paths
    # between them are false.
    set_clock_groups -physically_exclusive -group clk_eg_a -group clk_eg_b
    set eg_clocks {clk_eg_a clk_eg_b}

    # The flow's parasitics give the SRAM inputs slower edges than sign-off's, and an SRAM's
    # hold time grows as its input edge sharpens, so the flow alone keeps 0.25 ns more there.
    set_clock_uncertainty -hold 0.30 [get_pins {g_bank*/A_CLK g_bank*/B_CLK}]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# INGRESS PORTS
set in_inputs [get_ports {in_valid in_data[*] in_last}]
set in_clock [at_mean_arrival clk_in]
set_input_delay  {*}$in_clock -max [expr {0.30 * $in_period}] $in_inputs
set_input_delay  {*}$in_clock -min [expr {0.02 * $in_period}] $in_inputs
set_output_delay {*}$in_clock -max [expr {0.30 * $in_period}] [get_ports in_ready]
set_output_delay {*}$in_clock -min 0.0 [get_ports in_ready]

# EGRESS PORTS
set eg_outputs [get_ports {out_valid out_data[*] out_last out_queue[*]}]
set add {}
foreach clock $eg_clocks {
  set period [get_property [get_clocks $clock] period]
  set eg_clock [at_mean_arrival $clock]
  set_input_delay  {*}$eg_clock -max [expr {0.30 * $period}] {*}$add [get_ports out_ready]
  set_input_delay  {*}$eg_clock -min [expr {0.02 * $period}] -add_delay [get_ports out_ready]
  set_output_delay {*}$eg_clock -max [expr {0.30 * $period}] {*}$add $eg_outputs
  set_output_delay {*}$eg_clock -min 0.0 -add_delay $eg_outputs
  set add -add_delay
}

# REGISTER BUS PORTS
set reg_inputs [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ready reg_rvalid reg_rdata[*]}]
set reg_clock [at_mean_arrival clk_reg]
set_input_delay  {*}$reg_clock -max [expr {0.30 * $reg_period}] $reg_inputs
set_input_delay  {*}$reg_clock -min [expr {0.02 * $reg_period}] $reg_inputs
set_output_delay {*}$reg_clock -max [expr {0.30 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# RESETS
# Each raw reset reaches only reset synchronisers, and its clocked copies behind them are paths
# of their own clock. Bound the skew of the release and drop the hold check.
set resets [get_ports {rst_in_n rst_eg_n rst_reg_n}]
set_max_delay $in_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# Gray pointers, which move by at most one step a source cycle, and handshake flags go flop to
# flop into two-stage synchronisers. Bound them by the shorter of the two periods so that no bit
# arrives a cycle late, and drop the hold check.
set domains [concat clk_in $eg_clocks clk_reg]
foreach from $domains {
  foreach to $domains {
    if {$from eq $to || ($from in $eg_clocks && $to in $eg_clocks)} continue
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Descriptors, configuration words, counter indices and snapshots take no reset and stay still
# until a synchronised flag qualifies them, so one period of the capturing clock bounds them.
set held [get_cells {g_queue*.u_desc.mem* u_regs.cfg_data* u_regs.*_snap_index* u_*.u_stats.snap_data*}]
foreach to $domains {
  set_max_delay [get_property [get_clocks $to] period] -ignore_clock_latency -from $held -to [get_clocks $to]
}
