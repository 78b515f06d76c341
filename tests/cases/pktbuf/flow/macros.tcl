# SRAM ROWS
# Half of the SRAMs sit along the top edge and half along the bottom, pins facing the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend rams [$inst getName] }
}
set rams [lsort -dictionary $rams]
set top [expr {(([llength $rams] + 1) / 2)}]

foreach group [list [lrange $rams 0 [expr {$top - 1}]] [lrange $rams $top end]] side {top bottom} {
  set count [llength $group]
  if {!$count} continue
  set master [[$block findInst [lindex $group 0]] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set left [expr {double([$core xMin]) / $dbu}]
  set span [expr {double([$core dx]) / $dbu - $width}]
  if {$side eq "top"} {
    set y [expr {floor((double([$core yMax]) / $dbu - $height) / 0.42) * 0.42}]
    set orient R0
  } else {
    set y [expr {ceil(double([$core yMin]) / $dbu / 0.42) * 0.42}]
    set orient MX
  }
  foreach name $group index [lsearch -all $group *] {
    set x [expr {$count > 1 ? $left + $span * $index / ($count - 1) : $left + $span / 2}]
    set x [expr {round($x / 0.48) * 0.48}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
}

# PIN CHANNELS
# Keep standard cells out of a band in front of each SRAM's pin edge, to leave room for its wires,
# and a few microns off its other edges, where a cell's n-well would sit closer than NW.b1 allows.
set band [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set edge [expr {round(4.0 * $dbu)}]
foreach name $rams {
  set box [[$block findInst $name] getBBox]
  set below [expr {[[$block findInst $name] getOrient] eq "R0" ? $band : $edge}]
  set above [expr {[[$block findInst $name] getOrient] eq "R0" ? $edge : $band}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $edge}] [expr {[$box yMax] + $above}]
}
