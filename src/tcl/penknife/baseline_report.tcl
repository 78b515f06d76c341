proc baseline::write_changes {file top} {
  set channel [open $file w]
  puts $channel "package require penknife"
  puts $channel [list pk::begin $top]
  foreach command $::baseline::Edits { puts $channel $command }
  puts $channel "pk::end"
  close $channel
}

proc baseline::sha256 {file} {
  if {[catch {exec sha256sum $file} line]} { return "-" }
  return [lindex $line 0]
}

proc baseline::table {channel rows} {
  set widths {}
  foreach row $rows {
    set index 0
    foreach field $row {
      set length [string length $field]
      if {$index >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $index]} {
        lset widths $index $length
      }
      incr index
    }
  }
  foreach row $rows {
    set line ""
    set index 0
    foreach field $row {
      append line [format "%-*s  " [lindex $widths $index] $field]
      incr index
    }
    puts $channel "  [string trimright $line]"
  }
}

proc baseline::write_report {file setup} {
  variable Cells
  variable Partner
  variable Paired
  variable Image
  variable Need
  variable Sinks
  variable Placed
  variable Unmapped
  variable Touched
  variable Created
  variable Removed
  variable SpareUsed
  variable Spares
  variable FanoutLimit
  variable Window
  array set block $setup
  set channel [open $file w]

  puts $channel "INPUTS"
  table $channel [list \
    [list setup $::env(PK_SETUP) [sha256 $::env(PK_SETUP)]] \
    [list database $block(odb) [sha256 $block(odb)]] \
    [list start $::env(PK_START_SYNTH) [sha256 $::env(PK_START_SYNTH)]] \
    [list revised $::env(PK_REVISED) [sha256 $::env(PK_REVISED)]]]
  puts $channel ""

  # Pairing counts
  set counts {}
  foreach side {S R} {
    set registers($side) 0
    set unpaired_registers($side) 0
    foreach inst $Cells($side) {
      if {[kind $side $inst] ne "sequential"} continue
      incr registers($side)
      if {![info exists Partner($side,$inst)]} { incr unpaired_registers($side) }
    }
  }
  set gates [gates R]
  set logic 0
  foreach inst $Cells(R) {
    if {[kind R $inst] in {logic inverter buffer}} { incr logic }
  }
  set no_partner 0
  set input_unpaired 0
  foreach inst $gates {
    if {[info exists Partner(R,$inst)]} continue
    set ready 1
    foreach {pin net} [input_roots R $inst] {
      if {![string match "1'b*" $net] && ![info exists Image($net)]} { set ready 0 }
    }
    if {$ready} { incr no_partner } else { incr input_unpaired }
  }
  set sink_counts [dict create pin 0 port 0 clock 0 new_register 0 unpaired_macro 0 net 0]
  foreach sink $Sinks { dict incr sink_counts [lindex $sink 0] }

  puts $channel "PAIRING"
  table $channel [list \
    [list "start cells" [llength $Cells(S)]] \
    [list "revised cells" [llength $Cells(R)]] \
    [list "registers paired by name" $Paired(name)] \
    [list "registers paired by structure" $Paired(structure)] \
    [list "named nets paired by name" $Paired(net)] \
    [list "named nets whose driver changed" [array size ::baseline::Redrive]] \
    [list "gates paired forward" $Paired(forward)] \
    [list "revised gates seen through (buffers, inverter pairs, ties)" [expr {$logic - [llength $gates]}]] \
    [list "revised gates unpaired, inputs paired but no start gate of equal function" $no_partner] \
    [list "revised gates unpaired, an input unpaired" $input_unpaired] \
    [list "revised gates in the patch" [array size Need]] \
    [list "of which on start gates reused in place" $::baseline::ReusedCount] \
    [list "revised registers added" $unpaired_registers(R)] \
    [list "start registers left without a partner" $unpaired_registers(S)] \
    [list "register and macro pins changed" [dict get $sink_counts pin]] \
    [list "output ports changed" [dict get $sink_counts port]] \
    [list "rounds to a fixed point" $::baseline::Rounds]]
  puts $channel ""

  set removed [array size Removed]
  set counted 0
  set rewired 0
  foreach name [lsort -unique [concat [array names Touched] [array names Created]]] {
    if {[info exists Removed($name)]} continue
    incr counted
    if {![info exists Created($name)]} { incr rewired }
  }
  puts $channel "PATCH"
  table $channel [list \
    [list "spares found" [llength $Spares]] \
    [list "spares used" [array size SpareUsed]] \
    [list "new cells" [array size Created]] \
    [list "start cells rewired" [expr {$rewired - [array size SpareUsed]}]] \
    [list "cells removed" $removed] \
    [list "cells counted" $counted] \
    [list "fanout limit" $FanoutLimit] \
    [list "spare window (um)" $Window] \
    [list "commands" [llength $::baseline::Edits]] \
    [list "seconds" $::baseline::Seconds]]
  puts $channel ""

  puts $channel "PLACED"
  set rows [list [list for master kind instance cell x y target_x target_y distance]]
  foreach entry $Placed {
    lassign $entry what master kind name cell point d target
    lappend rows [list $what $master $kind $name $cell \
      [format %.2f [lindex $point 0]] [format %.2f [lindex $point 1]] \
      [format %.2f [lindex $target 0]] [format %.2f [lindex $target 1]] $d]
  }
  table $channel $rows
  puts $channel ""

  puts $channel "UNMAPPED"
  if {[llength $Unmapped]} {
    table $channel [concat [list [list point reason detail]] $Unmapped]
  } else {
    puts $channel "  none"
  }
  close $channel
}
