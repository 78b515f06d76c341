# Writes one line per placed instance, kind and box in microns, for picture.py.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]
set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind [expr {[string match *_dff_* [$inst getName]] ? "spare_flop" : "spare"}]
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
