# Replays one change list on the tiny design and prints what it did to the
# database, one fact per line starting with PK.

source [file join [file dirname [info script]] tiny_design.tcl]

proc snapshot {block} {
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation]\
      [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend lines "pin [$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
  foreach net [$block getNets] {
    lappend lines "net [$net getName] [$net isDoNotTouch] [$net getSigType]"
  }
  return [lsort $lines]
}

proc counts {block} {
  set connections 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} { incr connections }
    }
  }
  return "[llength [$block getInsts]] [llength [$block getNets]] $connections"
}

set before [snapshot $block]
puts "PK before [counts $block]"

lappend auto_path $::env(PK_TCL_DIR)
if {[catch {package require penknife} message]} {
  puts "PK package $message"
  exit 0
}

set code [catch {source $::env(PK_CHANGES)} message]
puts "PK result [expr {$code ? "error" : "ok"}]"
puts "PK message-begin"
puts $message
puts "PK message-end"
puts "PK after [counts $block]"
puts "PK unchanged [expr {$before eq [snapshot $block]}]"

# FACTS FOR THE LEGAL CHANGE LIST
foreach pin {u_inv/A spare_nand_0/A spare_nand_0/B spare_nand_0/Y eco_cell_1/A eco_cell_1/X} {
  lassign [split $pin /] name mterm
  set inst [$block findInst $name]
  set net "-"
  if {$inst != "NULL"} {
    set iterm [$inst findITerm $mterm]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} { set net [[$iterm getNet] getName] }
  }
  puts "PK pin $pin $net"
}
foreach name {spare_nand_0 eco_cell_1} {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    puts "PK inst $name - - -"
  } else {
    puts "PK inst $name [[$inst getMaster] getName] [$inst isDoNotTouch] [$inst getLocation]"
  }
}
exit 0
