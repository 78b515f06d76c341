namespace eval baseline {
  variable DInst
  variable DNet
  variable Edits {}
  variable Touched
  variable Created
  variable Removed
  variable Spares {}
  variable SpareUsed
  variable NewNet
  variable Cell
  variable Placed {}
  variable Unmapped {}
  variable ClockNet
  variable Rows
  variable Serial 0
}

proc baseline::plain {name} {
  return [string map {\\ ""} $name]
}

proc baseline::block {} {
  return [ord::get_db_block]
}

proc baseline::um {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc baseline::index_database {} {
  variable DInst
  variable DNet
  foreach inst [[block] getInsts] { set DInst([plain [$inst getName]]) $inst }
  foreach net [[block] getNets] { set DNet([plain [$net getName]]) $net }
}

proc baseline::dmaster {inst} {
  return [[$inst getMaster] getName]
}

proc baseline::inst_point {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A macro pin can lie far from the macro's centre, so pins are placed by
# their own shapes where they have any.
proc baseline::pin_point {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
    if {[$box xMax] > [$box xMin]} {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return [inst_point $inst]
}

proc baseline::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc baseline::net_point {net} {
  set iterm [driver_iterm $net]
  if {$iterm ne ""} { return [pin_point [$iterm getInst] [[$iterm getMTerm] getName]] }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return ""
}

proc baseline::load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  return $count
}

proc baseline::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc baseline::centroid {points} {
  set x 0.0
  set y 0.0
  set count 0
  foreach point $points {
    if {$point eq ""} continue
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
    incr count
  }
  if {$count == 0} {
    set core [[block] getCoreArea]
    return [list [um [expr {([$core xMin] + [$core xMax]) / 2}]] [um [expr {([$core yMin] + [$core yMax]) / 2}]]]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# CLOCK NETS

# A net is on the clock network if it reaches a Liberty clock pin through
# buffers and inverters, or carries the database's clock type.
proc baseline::find_clock_nets {} {
  variable ClockNet
  set stack {}
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend stack $net }
  }
  foreach inst [[block] getInsts] {
    set master [dmaster $inst]
    if {[load_master $master] eq "none"} continue
    foreach pin $::baseline::Lib(clocks,$master) {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
    }
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    set name [plain [$net getName]]
    if {[info exists ClockNet($name)]} continue
    set ClockNet($name) 1
    set iterm [driver_iterm $net]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    if {[load_master [dmaster $inst]] ni {buffer inverter}} continue
    set input [$inst findITerm [lindex $::baseline::Lib(inputs,[dmaster $inst]) 0]]
    if {[$input getNet] ne "NULL"} { lappend stack [$input getNet] }
  }
}

proc baseline::is_clock {net} {
  return [info exists ::baseline::ClockNet([plain [$net getName]])]
}

# Source of a clock pin through buffers and inverters, as net name and
# inversion.
proc baseline::clock_source {net} {
  set inverted 0
  while 1 {
    set iterm [driver_iterm $net]
    if {$iterm eq ""} break
    set inst [$iterm getInst]
    set kind [load_master [dmaster $inst]]
    if {$kind ni {buffer inverter}} break
    set input [[$inst findITerm [lindex $::baseline::Lib(inputs,[dmaster $inst]) 0]] getNet]
    if {$input eq "NULL"} break
    if {$kind eq "inverter"} { set inverted [expr {!$inverted}] }
    set net $input
  }
  return [list [plain [$net getName]] $inverted]
}

# SPARES

proc baseline::tie_value {net} {
  set iterm [driver_iterm $net]
  if {$iterm eq ""} { return "" }
  switch [load_master [dmaster [$iterm getInst]]] {
    tie0 { return 0 }
    tie1 { return 1 }
  }
  return ""
}

proc baseline::find_spares {pattern} {
  variable Spares
  variable Lib
  foreach inst [[block] getInsts] {
    set master [dmaster $inst]
    set kind [load_master $master]
    if {$kind ni {logic buffer inverter sequential}} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [plain [$inst getName]]
    if {$pattern ne "" && ![string match $pattern $name]} continue
    set spare 1
    foreach pin $Lib(outputs,$master) {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && ([load_count $net] > 0 || [llength [$net getBTerms]] > 0)} { set spare 0; break }
    }
    if {!$spare} continue
    foreach pin $Lib(data,$master) {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { fail 2 "$master has Liberty pin $pin but no such pin in LEF" }
      set net [$iterm getNet]
      if {$net eq "NULL"} { set spare 0; break }
      if {[tie_value $net] eq ""} { set spare 0; break }
    }
    if {!$spare} continue
    set clock ""
    foreach pin $Lib(clocks,$master) {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { set spare 0; break }
      set clock [clock_source $net]
    }
    if {!$spare} continue
    lappend Spares [list $name $master [inst_point $inst] $clock]
  }
}

# Nearest free spare whose master has the function of MASTER, as the spare
# and the pin map, or "".
proc baseline::nearest_spare {master point limit {clock ""}} {
  variable Spares
  variable SpareUsed
  variable Lib
  set best ""
  set index 0
  foreach spare $Spares {
    lassign $spare name smaster spoint sclock
    if {[info exists SpareUsed($name)]} { incr index; continue }
    if {$Lib(kind,$master) eq "sequential"} {
      if {$sclock ne $clock || ![same_master_register $master $smaster]} { incr index; continue }
      set map identity
    } else {
      set map [master_map $master $smaster]
      if {$map eq ""} { incr index; continue }
    }
    set d [distance $point $spoint]
    if {($limit eq "" || $d <= $limit) && ($best eq "" || $d < [lindex $best 2])} {
      set best [list $index $map $d]
    }
    incr index
  }
  return $best
}

proc baseline::same_master_register {rmaster smaster} {
  variable Lib
  if {$Lib(group,$rmaster) ne $Lib(group,$smaster)} { return 0 }
  foreach pin $Lib(inputs,$rmaster) {
    if {$pin ni $Lib(inputs,$smaster)} { return 0 }
  }
  foreach pin $Lib(outputs,$rmaster) {
    if {$pin ni $Lib(outputs,$smaster) || $Lib(function,$rmaster,$pin) ne $Lib(function,$smaster,$pin)} { return 0 }
  }
  return 1
}

# FREE SITES

# Rows hold the occupied spans, fill and decap excepted. Blockages and
# macro halos count as occupied.
proc baseline::index_rows {} {
  variable Rows
  variable RowY
  set Rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend Rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient] {}]
  }
  set Rows [lsort -integer -index 1 $Rows]
  set RowY [lmap row $Rows { lindex $row 1 }]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL" && $halo ne ""} {
      set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    foreach index [rows_under $box] { lappend spans($index) [list [lindex $box 0] [lindex $box 2]] }
  }
  foreach index [array names spans] {
    lset Rows $index 6 [lsort -integer -index 0 $spans($index)]
  }
}

proc baseline::rows_under {box} {
  variable Rows
  variable RowY
  lassign $box x0 y0 x1 y1
  set index [lsearch -sorted -integer -bisect $RowY $y0]
  if {$index < 0} { set index 0 }
  if {$index > 0 && [lindex $Rows $index 3] <= $y0} { incr index }
  set result {}
  for {} {$index < [llength $Rows]} {incr index} {
    lassign [lindex $Rows $index] rx0 ry0 rx1 ry1
    if {$ry0 >= $y1} break
    if {$ry1 > $y0} { lappend result $index }
  }
  return $result
}

proc baseline::occupy {box} {
  variable Rows
  foreach index [rows_under $box] {
    set spans [lindex $Rows $index 6]
    lappend spans [list [lindex $box 0] [lindex $box 2]]
    lset Rows $index 6 [lsort -integer -index 0 $spans]
  }
}

# Nearest run of free sites wide enough for WIDTH, as x y orient in
# database units, or "".
proc baseline::free_site {point width} {
  variable Rows
  set dbu [[block] getDbUnitsPerMicron]
  set x [expr {round([lindex $point 0] * $dbu)}]
  set y [expr {round([lindex $point 1] * $dbu)}]
  set best ""
  set best_distance ""
  foreach row $Rows {
    lassign $row rx0 ry0 rx1 ry1 step orient spans
    set dy [expr {abs($ry0 - $y)}]
    if {$best_distance ne "" && $dy >= $best_distance} continue
    set start $rx0
    foreach span [concat $spans [list [list $rx1 $rx1]]] {
      lassign $span s0 s1
      set gap_end [expr {min($s0, $rx1)}]
      if {$gap_end - $start >= $width} {
        set cx [expr {max($start, min($x, $gap_end - $width))}]
        set cx [expr {$rx0 + (($cx - $rx0 + $step - 1) / $step) * $step}]
        if {$cx + $width <= $gap_end} {
          set d [expr {abs($cx - $x) + $dy}]
          if {$best_distance eq "" || $d < $best_distance} {
            set best [list $cx $ry0 $orient]
            set best_distance $d
          }
        }
      }
      set start [expr {max($start, $s1)}]
    }
  }
  return $best
}

# EDITS

proc baseline::record {args} {
  variable Edits
  lappend Edits [linsert $args 0]
}

proc baseline::touch {inst} {
  set ::baseline::Touched([plain [$inst getName]]) 1
}

proc baseline::new_name {prefix} {
  variable Serial
  variable DInst
  variable DNet
  while 1 {
    incr Serial
    set name $prefix$Serial
    if {![info exists DInst($name)] && ![info exists DNet($name)]} { return $name }
  }
}

proc baseline::check_touch {inst net what} {
  if {[$inst isDoNotTouch]} { return "DONT_TOUCH [plain [$inst getName]] ($what)" }
  if {$net ne "NULL" && [$net isDoNotTouch]} { return "DONT_TOUCH [plain [$net getName]] ($what)" }
  return ""
}

proc baseline::do_disconnect {inst pin {loosen 1}} {
  variable Loosened
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  # The spare hook marks its tie nets dont_touch, which the database also
  # applies to disconnects. A used spare leaves its tie net all the same.
  set held [expr {[$net isDoNotTouch] && [info exists ::baseline::SpareUsed([plain [$inst getName]])] && [tie_value $net] ne ""}]
  if {$held} { $net setDoNotTouch 0 }
  $iterm disconnect
  if {$held} { $net setDoNotTouch 1 }
  record pk::disconnect [plain [$inst getName]] $pin
  touch $inst
  if {$loosen} { lappend Loosened $net }
}

proc baseline::do_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::baseline::Added($net) [list $inst $pin]
  record pk::connect [plain [$inst getName]] $pin [plain [$net getName]]
  touch $inst
}

proc baseline::do_create_net {} {
  variable DNet
  set name [new_name eco_net_]
  set net [odb::dbNet_create [block] $name]
  set DNet($name) $net
  record pk::create_net $name
  return $net
}

proc baseline::do_create_instance {master site} {
  variable DInst
  variable Created
  set name [new_name eco_cell_]
  lassign $site x y orient
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set DInst($name) $inst
  set Created($name) 1
  occupy [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + [[$inst getMaster] getHeight]}]]
  record pk::create_instance $name $master -at [list [um $x] [um $y]]
  return $inst
}

proc baseline::do_use_spare {inst} {
  $inst setDoNotTouch 0
  set ::baseline::SpareUsed([plain [$inst getName]]) 1
  record pk::use_spare [plain [$inst getName]]
}

proc baseline::do_remove_instance {inst} {
  set name [plain [$inst getName]]
  set ::baseline::Removed($name) 1
  record pk::remove_instance $name
  odb::dbInst_destroy $inst
}

# NETS OF THE START IN THE DATABASE

# A start net is found through its driver, which keeps its instance name,
# or through a net of the same name; repair buffers between them carry the
# same function.
proc baseline::database_net {snet} {
  variable DNetOf
  variable DInst
  variable DNet
  variable Driver
  variable Master
  variable Names
  variable Lib
  if {[info exists DNetOf($snet)]} { return $DNetOf($snet) }
  set result ""
  if {[info exists Driver(S,$snet)]} {
    lassign $Driver(S,$snet) inst pin
    if {$inst eq "port"} {
      set bterm [[block] findBTerm $pin]
      if {$bterm eq "NULL"} {
        foreach candidate [[block] getBTerms] {
          if {[plain [$candidate getName]] eq $pin} { set bterm $candidate }
        }
      }
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { set result [$bterm getNet] }
    } elseif {[info exists DInst($inst)]} {
      set dinst $DInst($inst)
      set smaster $Master(S,$inst)
      set dmaster [dmaster $dinst]
      set dpin ""
      if {$dmaster eq $smaster} {
        set dpin $pin
      } elseif {[load_master $dmaster] eq "sequential"} {
        if {[same_master_register $smaster $dmaster]} { set dpin $pin }
      } else {
        set map [master_map $smaster $dmaster]
        if {$map ne "" && [lindex $map 0] eq $pin} { set dpin [lindex $map 1] }
      }
      if {$dpin ne ""} {
        set iterm [$dinst findITerm $dpin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set result [$iterm getNet] }
      }
    }
  }
  if {$result eq ""} {
    set names [list $snet]
    if {[info exists Names(S,$snet)]} { lappend names {*}$Names(S,$snet) }
    foreach name $names {
      if {[info exists DNet($name)]} { set result $DNet($name); break }
    }
  }
  set DNetOf($snet) $result
  return $result
}

# Nets that carry the same signal through buffers, the given one first.
proc baseline::copies {net} {
  variable Copies
  if {[info exists Copies($net)]} { return $Copies($net) }
  set result [list $net]
  for {set index 0} {$index < [llength $result]} {incr index} {
    foreach iterm [[lindex $result $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists ::baseline::Created([plain [$inst getName]])]} continue
      set master [dmaster $inst]
      if {[load_master $master] ne "buffer"} continue
      set output [[$inst findITerm [lindex $::baseline::Lib(outputs,$master) 0]] getNet]
      if {$output ne "NULL" && $output ni $result} { lappend result $output }
    }
  }
  set Copies($net) $result
  return $result
}

# Copy of NET nearest POINT that takes one more load within the fanout
# limit, else the nearest copy. A full copy is noted and relieved once the
# dead logic is gone, since that frees loads.
proc baseline::copy_near {net point} {
  variable FanoutLimit
  variable Crowded
  set best ""
  set nearest ""
  foreach copy [copies $net] {
    if {[$copy isDoNotTouch] || [is_clock $copy]} continue
    set d [distance [net_point $copy] $point]
    if {$nearest eq "" || $d < [lindex $nearest 1]} { set nearest [list $copy $d] }
    if {[load_count $copy] >= $FanoutLimit} continue
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $copy $d] }
  }
  if {$best ne ""} { return [lindex $best 0] }
  if {$nearest eq ""} { return "" }
  lappend Crowded [list [lindex $nearest 0] $net]
  return [lindex $nearest 0]
}

proc baseline::connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq $net} return
  do_disconnect $inst $pin 0
  do_connect $inst $pin $net
}

# Nearest tie net of VALUE with room for one more load.
proc baseline::tie_net {value point} {
  variable TieNets
  variable FanoutLimit
  set best ""
  foreach net $TieNets($value) {
    if {[load_count $net] >= $FanoutLimit || [$net isDoNotTouch]} continue
    set d [distance [net_point $net] $point]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
  }
  if {$best ne ""} { return [lindex $best 0] }
  if {![info exists ::baseline::TieMaster($value)]} { return "" }
  set master $::baseline::TieMaster($value)
  set cell [place_cell $master $point "tie $value"]
  if {$cell eq ""} { return "" }
  set net [do_create_net]
  do_connect [lindex $cell 0] [lindex $::baseline::Lib(outputs,$master) 0] $net
  lappend TieNets($value) $net
  return $net
}

# A spare of the function of MASTER within the window, else a new cell at
# the nearest free site. Returns the instance and a map from the pins of
# MASTER to its own.
proc baseline::place_cell {master point what} {
  variable Spares
  variable Window
  variable Lib
  variable Placed
  if {$master eq ""} { return "" }
  set found [nearest_spare $master $point $Window]
  if {$found ne ""} {
    lassign $found index map d
    lassign [lindex $Spares $index] name smaster spoint
    set inst $::baseline::DInst($name)
    do_use_spare $inst
    set pins {}
    if {$map eq "identity"} {
      foreach pin [concat $Lib(inputs,$master) $Lib(outputs,$master)] { lappend pins $pin $pin }
    } else {
      set pins [lrange $map 2 end]
      lappend pins [lindex $map 0] [lindex $map 1]
    }
    lappend Placed [list $what $master spare $name $smaster $spoint [format %.1f $d] $point]
    return [list $inst $pins]
  }
  set dmaster [[ord::get_db] findMaster $master]
  set site [free_site $point [$dmaster getWidth]]
  if {$site eq ""} { return "" }
  set inst [do_create_instance $master $site]
  set pins {}
  foreach pin [concat $Lib(inputs,$master) $Lib(outputs,$master)] { lappend pins $pin $pin }
  set at [inst_point $inst]
  lappend Placed [list $what $master new [plain [$inst getName]] $master $at [format %.1f [distance $at $point]] $point]
  return [list $inst $pins]
}
