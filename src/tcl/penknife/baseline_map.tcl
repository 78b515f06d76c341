namespace eval baseline {
  variable Loosened {}
  variable DeadCandidates {}
  variable Crowded {}
  variable Added
  variable NewRegisters {}
}

proc baseline::unmapped {point reason detail} {
  lappend ::baseline::Unmapped [list $point $reason $detail]
}

# Database net that carries revised net RNET, before any copy is chosen:
# the start net of its image or of the start gate it took over, or the net
# of a patch cell. Constants and nets not yet built give "".
proc baseline::root_net {rnet} {
  variable Image
  variable NewNet
  variable Reuse
  if {[string match "1'b*" $rnet]} { return "" }
  if {[info exists Image($rnet)]} { return [database_net $Image($rnet)] }
  if {[info exists Reuse($rnet)]} { return [database_net [lindex $Reuse($rnet) 3]] }
  if {[info exists NewNet($rnet)]} { return $NewNet($rnet) }
  return ""
}

# Signal of revised net RNET for a consumer at POINT: a tie net, the
# nearest copy of its database net, or the net of a patch cell.
proc baseline::target_net {rnet point} {
  variable NewNet
  if {$rnet eq "1'b0"} { return [tie_net 0 $point] }
  if {$rnet eq "1'b1"} { return [tie_net 1 $point] }
  set net [root_net $rnet]
  if {$net eq ""} { return "" }
  if {[info exists NewNet($rnet)] && $NewNet($rnet) eq $net} { return $net }
  return [copy_near $net $point]
}

# A pin already on a copy of the wanted signal stays where it is.
proc baseline::carries {current rnet} {
  if {$current eq "NULL"} { return 0 }
  if {[string match "1'b*" $rnet]} { return [expr {[tie_value $current] eq [string index $rnet end]}] }
  set net [root_net $rnet]
  if {$net eq ""} { return 0 }
  return [expr {$current in [copies $net]}]
}

proc baseline::source_point {rnet} {
  set net [root_net $rnet]
  if {$net eq ""} { return "" }
  return [net_point $net]
}

proc baseline::load_points {rnet} {
  variable Loads
  variable Partner
  variable DInst
  set points {}
  if {![info exists Loads(R,$rnet)]} { return $points }
  foreach load $Loads(R,$rnet) {
    lassign $load inst pin
    if {$inst eq "port"} {
      set bterm [[block] findBTerm $pin]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend points [net_point [$bterm getNet]] }
    } elseif {[info exists Partner(R,$inst)] && [info exists DInst($Partner(R,$inst))]} {
      lappend points [pin_point $DInst($Partner(R,$inst)) $pin]
    }
  }
  return $points
}

proc baseline::output_net {inst pin rnet} {
  variable NewNet
  variable Redrive
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {[info exists Redrive($rnet)]} {
    redrive $inst $pin $rnet
    return
  }
  if {$net ne "NULL" && [load_count $net] == 0 && [llength [$net getBTerms]] == 0} {
    set NewNet($rnet) $net
    return
  }
  if {$net ne "NULL"} { do_disconnect $inst $pin 0 }
  set net [do_create_net]
  do_connect $inst $pin $net
  set NewNet($rnet) $net
}

# The start net of a named net whose driver changed keeps its loads and gets
# the new driver; the old one is left without a load for the sweep.
proc baseline::redrive {inst pin rnet} {
  variable NewNet
  variable DeadCandidates
  set net [database_net $::baseline::Redrive($rnet)]
  if {$net eq ""} {
    unmapped $rnet UNSUPPORTED "named net $rnet has no net in the database"
    return
  }
  set old [driver_iterm $net]
  if {$old ne ""} {
    set blocked [check_touch [$old getInst] $net "named net $rnet"]
    if {$blocked ne ""} {
      unmapped $rnet DONT_TOUCH $blocked
      return
    }
    do_disconnect [$old getInst] [[$old getMTerm] getName] 0
    lappend DeadCandidates [$old getInst]
  }
  if {[[$inst findITerm $pin] getNet] ne "NULL"} { do_disconnect $inst $pin 0 }
  do_connect $inst $pin $net
  set NewNet($rnet) $net
}

proc baseline::connect_inputs {rinst inst pins} {
  variable Master
  variable Lib
  set master $Master(R,$rinst)
  set point [inst_point $inst]
  foreach {pin rnet} [input_roots R $rinst] {
    if {$pin in $Lib(clocks,$master)} continue
    set dpin [dict get $pins $pin]
    set current [[$inst findITerm $dpin] getNet]
    if {[carries $current $rnet]} continue
    set net [target_net $rnet $point]
    if {$net eq ""} {
      unmapped $rinst/$pin [reason_for $rnet] "no net for $rnet"
      continue
    }
    connect_input $inst $dpin $net
  }
}

proc baseline::reason_for {rnet} {
  variable Image
  if {[info exists Image($rnet)]} {
    set net [database_net $Image($rnet)]
    if {$net eq ""} { return UNSUPPORTED }
    foreach copy [copies $net] {
      if {[is_clock $copy]} { return CLOCK_NET }
      if {[$copy isDoNotTouch]} { return DONT_TOUCH }
    }
    return ELECTRICAL
  }
  return NO_SITE
}

# ADDED STATE

proc baseline::map_register {rinst} {
  variable Master
  variable Lib
  variable Image
  variable Cell
  variable Spares
  variable Placed
  variable NewRegisters
  set master $Master(R,$rinst)
  set clock ""
  foreach pin $Lib(clocks,$master) {
    set rnet [root R [pin_net R $rinst $pin]]
    if {![info exists Image($rnet)] || [database_net $Image($rnet)] eq ""} {
      unmapped $rinst GATED_CLOCK "clock $rnet has no start net"
      return
    }
    set clock [clock_source [database_net $Image($rnet)]]
  }
  set points {}
  foreach {pin rnet} [input_roots R $rinst] {
    if {$pin ni $Lib(clocks,$master)} { lappend points [source_point $rnet] }
  }
  foreach pin $Lib(outputs,$master) {
    set net [pin_net R $rinst $pin]
    if {$net ne ""} { lappend points {*}[load_points $net] }
  }
  set point [centroid $points]
  set found [nearest_spare $master $point "" $clock]
  if {$found eq ""} {
    unmapped $rinst NO_SPARE_FLOP "no free spare of $master on [lindex $clock 0]"
    return
  }
  lassign $found index map d
  lassign [lindex $Spares $index] name smaster spoint
  set inst $::baseline::DInst($name)
  do_use_spare $inst
  lappend Placed [list "register $rinst" $master spare $name $smaster $spoint [format %.1f $d] $point]
  set pins {}
  foreach pin [concat $Lib(inputs,$master) $Lib(outputs,$master)] { lappend pins $pin $pin }
  set Cell($rinst) [list $inst $pins]
  foreach pin $Lib(outputs,$master) {
    set net [pin_net R $rinst $pin]
    if {$net ne ""} { output_net $inst $pin $net }
  }
  lappend NewRegisters $rinst
}

# PATCH GATES

proc baseline::map_gate {rinst} {
  variable Master
  variable Lib
  variable Cell
  set master $Master(R,$rinst)
  set output_pin [lindex $Lib(outputs,$master) 0]
  set output [pin_net R $rinst $output_pin]
  set points {}
  foreach {pin rnet} [input_roots R $rinst] { lappend points [source_point $rnet] }
  lappend points {*}[load_points $output]
  set cell [place_cell $master [centroid $points] "gate $rinst"]
  if {$cell eq ""} {
    unmapped $rinst NO_SITE "no spare of $master and no free site"
    return
  }
  lassign $cell inst pins
  set Cell($rinst) $cell
  connect_inputs $rinst $inst $pins
  output_net $inst [dict get $pins $output_pin] $output
}

# SINKS

proc baseline::rewire {inst pin rnet what} {
  set iterm [$inst findITerm $pin]
  set current [$iterm getNet]
  set blocked [check_touch $inst $current $what]
  if {$blocked ne ""} {
    unmapped $what DONT_TOUCH $blocked
    return
  }
  if {[carries $current $rnet]} return
  set net [target_net $rnet [pin_point $inst $pin]]
  if {$net eq ""} {
    unmapped $what [reason_for $rnet] "no net for $rnet"
    return
  }
  if {$current ne "NULL"} { do_disconnect $inst $pin }
  do_connect $inst $pin $net
}

# An output port is moved at the input of its port buffer. Where the start
# gate drives the port net itself, that gate and its other loads move to a
# new net and a buffer drives the port.
proc baseline::rewire_port {port rnet} {
  variable Master
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    unmapped $port UNSUPPORTED "port $port has no net in the database"
    return
  }
  set net [$bterm getNet]
  set driver [driver_iterm $net]
  set buffer ""
  while {$driver ne ""} {
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    if {[info exists Master(S,$name)] || [load_master [dmaster $inst]] ne "buffer"} break
    set buffer $inst
    set input [[$inst findITerm [lindex $::baseline::Lib(inputs,[dmaster $inst]) 0]] getNet]
    if {$input eq "NULL"} break
    set driver [driver_iterm $input]
  }
  if {$buffer ne ""} {
    rewire $buffer [lindex $::baseline::Lib(inputs,[dmaster $buffer]) 0] $rnet "port $port"
    return
  }
  if {[$net isDoNotTouch]} {
    unmapped $port DONT_TOUCH "port net [plain [$net getName]]"
    return
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      unmapped $port DONT_TOUCH "[plain [[$iterm getInst] getName]] on the port net"
      return
    }
  }
  set driver [driver_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set moved [do_create_net]
    do_disconnect $inst $pin 0
    do_connect $inst $pin $moved
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_pin [[$iterm getMTerm] getName]
      do_disconnect $load $load_pin 0
      do_connect $load $load_pin $moved
    }
  }
  set cell [place_cell $::baseline::BufferMaster [net_point $net] "port $port"]
  if {$cell eq ""} {
    unmapped $port NO_SITE "no buffer for the port"
    return
  }
  lassign $cell inst pins
  set master $::baseline::BufferMaster
  set source [target_net $rnet [inst_point $inst]]
  if {$source eq ""} {
    unmapped $port [reason_for $rnet] "no net for $rnet"
    return
  }
  connect_input $inst [dict get $pins [lindex $::baseline::Lib(inputs,$master) 0]] $source
  do_connect $inst [dict get $pins [lindex $::baseline::Lib(outputs,$master) 0]] $net
}

proc baseline::map_sinks {} {
  variable Sinks
  variable DInst
  foreach sink $Sinks {
    lassign $sink kind rname pin sinst rnet snet
    switch $kind {
      pin {
        if {![info exists DInst($sinst)]} {
          unmapped $rname/$pin UNSUPPORTED "start instance $sinst is not in the database"
          continue
        }
        rewire $DInst($sinst) $pin $rnet "$rname/$pin"
      }
      port { rewire_port $rname $rnet }
      clock { unmapped $rname/$pin GATED_CLOCK "clock $rnet against $snet in the start" }
      net {}
      unpaired_macro { unmapped $rname MACRO "macro without a partner" }
    }
  }
}

# FANOUT OF PATCH NETS

proc baseline::split_fanout {} {
  variable NewNet
  variable FanoutLimit
  variable BufferMaster
  variable Lib
  foreach rnet [array names NewNet] {
    set net $NewNet($rnet)
    while {[load_count $net] > $FanoutLimit} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[inst_point [$iterm getInst]]] }
      }
      set loads [lsort -real -index 1 $loads]
      set groups {}
      for {set i 0} {$i < [llength $loads]} {incr i $FanoutLimit} {
        lappend groups [lrange $loads $i [expr {$i + $FanoutLimit - 1}]]
      }
      set groups [lrange $groups 0 [expr {$FanoutLimit - 1}]]
      foreach group $groups {
        set points {}
        foreach load $group { lappend points [lrange $load 1 2] }
        set cell [place_cell $BufferMaster [centroid $points] "fanout of [plain [$net getName]]"]
        if {$cell eq ""} {
          unmapped [plain [$net getName]] ELECTRICAL "no buffer to split the fanout"
          return
        }
        lassign $cell inst pins
        set output [do_create_net]
        foreach load $group {
          set iterm [lindex $load 0]
          set load_inst [$iterm getInst]
          set load_pin [[$iterm getMTerm] getName]
          do_disconnect $load_inst $load_pin 0
          do_connect $load_inst $load_pin $output
        }
        connect_input $inst [dict get $pins [lindex $Lib(inputs,$BufferMaster) 0]] $net
        do_connect $inst [dict get $pins [lindex $Lib(outputs,$BufferMaster) 0]] $output
      }
    }
  }
}

# DEAD LOGIC

# Start cells whose outputs no longer reach a load are removed, walking back
# from every net that lost a load. Spares, macros, clock nets and fixed or
# dont_touch cells stay.
proc baseline::sweep {} {
  variable Loosened
  variable SpareUsed
  variable Created
  variable Spares
  variable Lib
  set spare_names {}
  foreach spare $Spares { dict set spare_names [lindex $spare 0] 1 }
  set stack $Loosened
  foreach inst $::baseline::DeadCandidates { lappend stack [list inst $inst] }
  while {[llength $stack]} {
    set item [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[lindex $item 0] eq "inst"} {
      set inst [lindex $item 1]
      if {[info exists gone($inst)]} continue
    } else {
      set net $item
      if {[info exists gone($net)]} continue
      if {[load_count $net] > 0 || [llength [$net getBTerms]] > 0 || [is_clock $net]} continue
      set driver [driver_iterm $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
    }
    set name [plain [$inst getName]]
    if {[dict exists $spare_names $name] || [info exists Created($name)]} continue
    set master [dmaster $inst]
    if {[load_master $master] ni {logic buffer inverter sequential tie0 tie1}} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} continue
    set live 0
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[load_count $pin_net] > 0 || [llength [$pin_net getBTerms]] > 0} { set live 1 }
        lappend outputs $pin_net
      } elseif {![is_clock $pin_net]} {
        lappend inputs $pin_net
      } elseif {$pin_name ni $Lib(clocks,$master)} {
        set live 1
      }
    }
    if {$live} continue
    set gone($inst) 1
    do_remove_instance $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        record pk::remove_net [plain [$output getName]]
        set gone($output) 1
        odb::dbNet_destroy $output
      }
    }
    lappend stack {*}$inputs
  }
}

# Loads added to a full net move to another copy with room, else behind a
# buffer. Start loads follow onto the buffer only as far as the limit needs.
proc baseline::relieve_fanout {} {
  variable Crowded
  variable Added
  variable FanoutLimit
  variable BufferMaster
  variable Lib
  foreach entry [lsort -unique $Crowded] {
    lassign $entry net root
    set excess [expr {[load_count $net] - $FanoutLimit}]
    if {$excess <= 0} continue
    set ours {}
    foreach load [lsort -unique $Added($net)] {
      lassign $load inst pin
      if {[[$inst findITerm $pin] getNet] eq $net} { lappend ours $load }
    }
    set staying {}
    foreach load $ours {
      lassign $load inst pin
      set moved 0
      if {$excess > 0} {
        foreach copy [copies $root] {
          if {$copy eq $net || [$copy isDoNotTouch] || [is_clock $copy]} continue
          if {[load_count $copy] >= $FanoutLimit} continue
          do_disconnect $inst $pin 0
          do_connect $inst $pin $copy
          incr excess -1
          set moved 1
          break
        }
      }
      if {!$moved} { lappend staying $load }
    }
    if {$excess <= 0} continue

    set movers $staying
    set points {}
    foreach load $movers { lappend points [inst_point [lindex $load 0]] }
    set center [centroid $points]
    set needed [expr {$excess + 1 - [llength $movers]}]
    if {$needed > 0} {
      set others {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [list [$iterm getInst] [[$iterm getMTerm] getName]]
        if {$load in $movers || [[$iterm getInst] isDoNotTouch]} continue
        lappend others [list $load [distance [inst_point [$iterm getInst]] [net_point $net]]]
      }
      foreach other [lrange [lsort -real -decreasing -index 1 $others] 0 [expr {$needed - 1}]] {
        lappend movers [lindex $other 0]
      }
    }
    if {[llength $movers] < $excess + 1} {
      unmapped [plain [$net getName]] ELECTRICAL "too few movable loads to relieve the fanout"
      continue
    }
    set cell [place_cell $BufferMaster $center "fanout of [plain [$net getName]]"]
    if {$cell eq ""} {
      unmapped [plain [$net getName]] ELECTRICAL "no buffer to relieve the fanout"
      continue
    }
    lassign $cell buffer pins
    set output [do_create_net]
    foreach load $movers {
      lassign $load inst pin
      do_disconnect $inst $pin 0
      do_connect $inst $pin $output
    }
    connect_input $buffer [dict get $pins [lindex $Lib(inputs,$BufferMaster) 0]] $net
    do_connect $buffer [dict get $pins [lindex $Lib(outputs,$BufferMaster) 0]] $output
  }
}

# The start gate taken over by a revised gate gets the revised inputs on
# every pin, so that pins that repair swapped end up right too.
proc baseline::rewire_reused {} {
  variable Reuse
  variable DInst
  variable Master
  variable Lib
  foreach rnet [lsort [array names Reuse]] {
    lassign $Reuse($rnet) rinst sinst map
    set inst $DInst($sinst)
    set dmap [master_map $Master(S,$sinst) [dmaster $inst]]
    set to_database [lrange $dmap 2 end]
    foreach {rpin spin} $map {
      set dpin [dict get $to_database $spin]
      set want [root R [pin_net R $rinst $rpin]]
      set current [[$inst findITerm $dpin] getNet]
      if {[carries $current $want]} continue
      rewire $inst $dpin $want "gate $rinst on $sinst"
    }
    lappend ::baseline::Placed [list "gate $rinst" $Master(R,$rinst) reused $sinst [dmaster $inst] [inst_point $inst] 0.0 [inst_point $inst]]
  }
}

proc baseline::map_patch {} {
  variable Sinks
  variable Order
  variable Need
  variable NewRegisters
  variable Cell
  variable Lib
  foreach sink $Sinks {
    if {[lindex $sink 0] eq "new_register"} { map_register [lindex $sink 1] }
  }
  variable Reuse
  set reused {}
  foreach rnet [array names Reuse] { dict set reused [lindex $Reuse($rnet) 0] 1 }
  foreach inst $Order {
    if {[info exists Need($inst)] && ![dict exists $reused $inst]} { map_gate $inst }
  }
  rewire_reused
  foreach rinst $NewRegisters {
    lassign $Cell($rinst) inst pins
    connect_inputs $rinst $inst $pins
  }
  map_sinks
  sweep
  array unset ::baseline::Copies
  split_fanout
  relieve_fanout
}
