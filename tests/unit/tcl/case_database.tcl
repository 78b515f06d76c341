# Writes the placed database of a unit case (PK_CASE) to PK_DB, from the
# netlist PK_NETLIST, the case's place.tsv and the ports of its case.tcl.

set case [file normalize $::env(PK_CASE)]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $case/case.tcl

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(PK_NETLIST)
link_design $top
initialize_floorplan -die_area $die -core_area $die -site CoreSite
make_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT
set channel [open $case/place.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  if {$line eq ""} { continue }
  lassign [split $line \t] name master x y orient status dont_touch
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "place.tsv: $name is not in the netlist" }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus [string toupper $status]
  $inst setDoNotTouch $dont_touch
}
close $channel
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { error "[$inst getName] has no row in place.tsv" }
}
foreach {name x y} $ports {
  place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.3 0.3}
}
foreach name $dont_touch_nets {
  [$block findNet $name] setDoNotTouch 1
}

write_db $::env(PK_DB)
exit 0
