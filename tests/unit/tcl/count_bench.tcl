# Writes the databases of the counter tests: the placed tiny design as the
# start, and edited copies of it named by PK_VARIANT.

source [file join [file dirname [info script]] tiny_design.tcl]

proc add_cell {block name master x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc attach {block inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} { $iterm disconnect }
  $iterm connect [$block findNet $net]
}

set variant $::env(PK_VARIANT)

if {$variant eq "patched"} {
  # one added cell, two rewired cells (one a used spare), one removed cell and
  # one antenna diode
  odb::dbNet_create $block eco_n
  set eco [add_cell $block eco_and sg13g2_and2_1 24.00 15.12]
  attach $block $eco A a
  attach $block $eco B b
  attach $block $eco X eco_n
  attach $block [$block findInst u_inv] A eco_n

  set spare [$block findInst spare_nand_0]
  $spare setDoNotTouch 0
  attach $block $spare A a
  attach $block $spare B b

  [$block findNet guard_net] setDoNotTouch 0
  odb::dbInst_destroy [$block findInst u_free]

  set diode [add_cell $block eco_diode sg13g2_antennanp 28.80 15.12]
  attach $block $diode A n1
}

if {$variant eq "fill_only" || $variant eq "patched"} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4}
}

write_db $::env(PK_DB)
puts "PK written $variant [llength [$block getInsts]]"
exit 0
