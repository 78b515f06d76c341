# Worst setup slack at slow in mode eg_a over each endpoint group that the change table names.
set base build/pktbuf/full/results/ihp-sg13g2/pktbuf/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

read_db $base/6_final.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram
set ::clock_tree_built 1
read_sdc tests/cases/pktbuf/constraints/pktbuf_eg_a.sdc
read_spef build/signoff/pktbuf-start/parasitics/slow_1p08V_125C.spef

# GROUPS
set groups {
  "g_queue*.u_desc.mem*/D"     "descriptor writes"
  "u_ingress.wr_commit*/D"     "ring write pointers"
  "u_ingress.u_stats.inc_q*/D" "counter events"
  "u_regs.reg_rdata*/D"        "register read data"
  "u_egress.head_quantum*/D"   "head load, quantum"
  "u_egress.head_deficit*/D"   "head load, deficit"
  "u_egress.ret_data*/D"       "SRAM reads"
  "u_egress.fifo_data*/D"      "output FIFO"
}
foreach {pattern name} $groups {
  set worst ""
  set count 0
  foreach pin [get_pins -quiet $pattern] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack]} continue
    incr count
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$count == 0} { puts stderr "no timed pin matches $pattern"; exit 1 }
  puts [format "%-28s %-20s %4d pins  worst %.3f ns" $pattern $name $count $worst]
}
