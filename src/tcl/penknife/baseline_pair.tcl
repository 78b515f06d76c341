namespace eval baseline {
  variable Image
  variable Partner
  variable Paired
  variable Order
}

proc baseline::generated {name} {
  return [regexp {^_[0-9]+_$|^\$} $name]
}

proc baseline::register_key {inst} {
  regsub {\$_[A-Z0-9_]+$} $inst "" key
  return $key
}

proc baseline::kind {side inst} {
  variable Lib
  variable Master
  return $Lib(kind,$Master($side,$inst))
}

# Logic gates that are not seen through: buffers, tie cells and the second
# inverter of a pair are left out.
proc baseline::gates {side} {
  variable Cells
  variable Master
  variable Lib
  set result {}
  foreach inst $Cells($side) {
    set master $Master($side,$inst)
    if {$Lib(kind,$master) ni {logic inverter} || [info exists ::baseline::Named($side,$inst)]} continue
    set output [pin_net $side $inst [lindex $Lib(outputs,$master) 0]]
    if {$output eq "" || [root $side $output] ne $output} continue
    lappend result $inst
  }
  return $result
}

proc baseline::input_roots {side inst} {
  variable Master
  variable Lib
  set result {}
  foreach pin $Lib(inputs,$Master($side,$inst)) {
    set net [pin_net $side $inst $pin]
    lappend result $pin [expr {$net eq "" ? "1'b0" : [root $side $net]}]
  }
  return $result
}

proc baseline::set_image {rnet snet} {
  variable Image
  if {![info exists Image($rnet)]} { set Image($rnet) $snet }
}

proc baseline::pair {rinst sinst how} {
  variable Partner
  variable Paired
  set Partner(R,$rinst) $sinst
  lappend Partner(S,$sinst) $rinst
  incr Paired($how)
}

# REGISTERS AND MACROS BY NAME

proc baseline::pair_by_name {} {
  variable Cells
  variable Master
  variable Lib
  variable Pins
  variable Names
  set by_key {}
  foreach inst $Cells(S) {
    set kind [kind S $inst]
    if {$kind eq "sequential"} {
      dict lappend by_key [register_key $inst] $inst
      foreach pin $Lib(outputs,$Master(S,$inst)) {
        set net [pin_net S $inst $pin]
        if {$net eq ""} continue
        foreach name [concat $net [expr {[info exists Names(S,$net)] ? $Names(S,$net) : {}}]] {
          if {![generated $name]} { dict lappend by_key "net:$name" $inst }
        }
      }
    } elseif {$kind eq "macro"} {
      dict set by_key "macro:$inst" $inst
    } elseif {$kind eq "logic" && ![generated $inst]} {
      dict set by_key "cell:$inst" $inst
    }
  }

  foreach inst $Cells(R) {
    set kind [kind R $inst]
    set master $Master(R,$inst)
    if {$kind eq "macro"} {
      if {[dict exists $by_key "macro:$inst"] && $Master(S,$inst) eq $master} {
        pair $inst $inst name
        image_outputs $inst $inst
      }
      continue
    }
    if {$kind eq "logic" && [dict exists $by_key "cell:$inst"]} {
      set map [master_map $master $Master(S,$inst)]
      if {$map ne "" && [lrange $map 2 end] eq [lrange [master_map $master $master] 2 end]} {
        pair $inst $inst name
        set ::baseline::Named(R,$inst) 1
        set ::baseline::Named(S,$inst) 1
        image_outputs $inst $inst
      }
      continue
    }
    if {$kind ne "sequential"} continue
    set keys [list [register_key $inst]]
    foreach pin $Lib(outputs,$master) {
      set net [pin_net R $inst $pin]
      if {$net eq ""} continue
      foreach name [concat $net [expr {[info exists Names(R,$net)] ? $Names(R,$net) : {}}]] {
        if {![generated $name]} { lappend keys "net:$name" }
      }
    }
    foreach key $keys {
      if {![dict exists $by_key $key]} continue
      foreach sinst [dict get $by_key $key] {
        if {[info exists ::baseline::Partner(S,$sinst)]} continue
        if {![same_register $inst $sinst]} continue
        pair $inst $sinst name
        image_outputs $inst $sinst
        break
      }
      if {[info exists ::baseline::Partner(R,$inst)]} break
    }
  }
}

# Same sequential group, and every output that the revision uses exists
# with the same function on the start's master.
proc baseline::same_register {rinst sinst} {
  variable Master
  variable Lib
  set rmaster $Master(R,$rinst)
  set smaster $Master(S,$sinst)
  if {$Lib(kind,$smaster) ne "sequential" || $Lib(group,$rmaster) ne $Lib(group,$smaster)} { return 0 }
  foreach pin [concat $Lib(inputs,$rmaster)] {
    if {$pin ni $Lib(inputs,$smaster)} { return 0 }
  }
  foreach pin $Lib(outputs,$rmaster) {
    if {[pin_net R $rinst $pin] eq ""} continue
    if {$pin ni $Lib(outputs,$smaster)} { return 0 }
    if {$Lib(function,$rmaster,$pin) ne $Lib(function,$smaster,$pin)} { return 0 }
  }
  return 1
}

proc baseline::image_outputs {rinst sinst} {
  variable Master
  variable Lib
  foreach pin $Lib(outputs,$Master(R,$rinst)) {
    set rnet [pin_net R $rinst $pin]
    set snet [pin_net S $sinst $pin]
    if {$rnet ne "" && $snet ne ""} { set_image $rnet $snet }
  }
}

# NETS BY NAME

# Nets that keep an RTL name in both netlists and that a gate drives in
# both. They pair only where the equivalence run proves them equal, or
# where driving the start net with the revised logic fixes its loads.
proc baseline::find_named_nets {} {
  variable Driver
  variable Image
  variable NamedPair
  variable Paired
  array unset NamedPair
  set Paired(net) 0
  foreach side {S R} {
    foreach key [array names Driver "$side,*"] {
      set net [string range $key 2 end]
      if {[generated $net]} continue
      set root [root $side $net]
      if {[string match "1'b*" $root] || ![driven_by_gate $side $root]} continue
      dict lappend named($side) $net $root
    }
    foreach key [array names ::baseline::Names "$side,*"] {
      set root [root $side [string range $key 2 end]]
      if {[string match "1'b*" $root] || ![driven_by_gate $side $root]} continue
      foreach name $::baseline::Names($key) {
        if {![generated $name]} { dict lappend named($side) $name $root }
      }
    }
  }
  if {![info exists named(S)] || ![info exists named(R)]} return
  set used {}
  foreach name [lsort [dict keys $named(R)]] {
    if {![dict exists $named(S) $name]} continue
    set rnet [lindex [dict get $named(R) $name] 0]
    set snet [lindex [dict get $named(S) $name] 0]
    if {[info exists Image($rnet)] || [dict exists $used $snet]} continue
    dict set used $snet 1
    set NamedPair($rnet) $snet
  }
}

proc baseline::driven_by_gate {side net} {
  variable Driver
  if {![info exists Driver($side,$net)]} { return 0 }
  set inst [lindex $Driver($side,$net) 0]
  if {$inst eq "port" || [info exists ::baseline::Named($side,$inst)]} { return 0 }
  return [expr {[kind $side $inst] in {logic inverter}}]
}

# GATES FORWARD

proc baseline::index_start {} {
  variable Readers
  foreach inst [gates S] {
    foreach {pin net} [input_roots S $inst] {
      if {![string match "1'b*" $net]} { lappend Readers($net) $inst }
    }
  }
  foreach net [array names Readers] {
    set Readers($net) [lsort -unique $Readers($net)]
  }
}

# Topological order
proc baseline::order_revised {} {
  variable Order
  variable Driver
  variable Mark
  set Order {}
  array unset Mark
  foreach inst [gates R] { set Mark($inst) 0 }
  foreach inst [array names Mark] {
    if {$Mark($inst) == 0} { visit $inst }
  }
}

proc baseline::visit {start} {
  variable Mark
  variable Order
  variable Driver
  set stack [list $start]
  set Mark($start) 1
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set pushed 0
    foreach {pin net} [input_roots R $inst] {
      if {![info exists Driver(R,$net)]} continue
      set driver [lindex $Driver(R,$net) 0]
      if {![info exists Mark($driver)]} continue
      if {$Mark($driver) == 1} {
        if {$driver ne $inst} { fail 2 "revised netlist: combinational loop through $driver" }
        continue
      }
      if {$Mark($driver) == 0} {
        set Mark($driver) 1
        lappend stack $driver
        set pushed 1
        break
      }
    }
    if {!$pushed} {
      set Mark($inst) 2
      lappend Order $inst
      set stack [lreplace $stack[set stack {}] end end]
    }
  }
}

proc baseline::forward {} {
  variable Order
  variable Image
  variable Readers
  variable Partner
  variable Master
  variable Lib
  variable Names
  set added 0
  foreach inst $Order {
    if {[info exists Partner(R,$inst)]} continue
    set roots [input_roots R $inst]
    set images {}
    set ready 1
    foreach {pin net} $roots {
      if {[string match "1'b*" $net]} {
        lappend images $pin $net
      } elseif {[info exists Image($net)]} {
        lappend images $pin $Image($net)
      } else {
        set ready 0
        break
      }
    }
    if {!$ready} continue
    set candidates ""
    foreach {pin net} $images {
      if {[string match "1'b*" $net]} continue
      set readers [expr {[info exists Readers($net)] ? $Readers($net) : {}}]
      if {$candidates eq "" || [llength $readers] < [llength $candidates]} { set candidates $readers }
    }
    set master $Master(R,$inst)
    set output [pin_net R $inst [lindex $Lib(outputs,$master) 0]]
    set names [expr {[info exists Names(R,$output)] ? $Names(R,$output) : {}}]
    lappend names $output
    set best ""
    foreach sinst $candidates {
      if {![same_function $inst $images $sinst]} continue
      set soutput [pin_net S $sinst [lindex $Lib(outputs,$Master(S,$sinst)) 0]]
      if {$best eq ""} { set best $sinst }
      set snames [expr {[info exists Names(S,$soutput)] ? $Names(S,$soutput) : {}}]
      lappend snames $soutput
      set common 0
      foreach name $names {
        if {![generated $name] && $name in $snames} { set common 1 }
      }
      if {$common} { set best $sinst; break }
    }
    if {$best ne ""} {
      pair $inst $best forward
      set_image $output [pin_net S $best [lindex $Lib(outputs,$Master(S,$best)) 0]]
      incr added
    }
  }
  return $added
}

# Both gates evaluated over the start nets that feed them, one variable for
# each distinct net.
proc baseline::same_function {rinst images sinst} {
  variable Master
  variable Lib
  set rmaster $Master(R,$rinst)
  set smaster $Master(S,$sinst)
  if {[llength $Lib(outputs,$smaster)] != 1 || [llength $Lib(outputs,$rmaster)] != 1} { return 0 }
  set sroots [input_roots S $sinst]
  set variables {}
  foreach {pin net} [concat $images $sroots] {
    if {![string match "1'b*" $net] && $net ni $variables} { lappend variables $net }
  }
  set count [llength $variables]
  if {$count > 10} { return 0 }
  set all [expr {(1 << (1 << $count)) - 1}]
  foreach side {R S} master [list $rmaster $smaster] pins [list $images $sroots] {
    set values {}
    foreach {pin net} $pins {
      if {$net eq "1'b0"} {
        lappend values $pin 0
      } elseif {$net eq "1'b1"} {
        lappend values $pin $all
      } else {
        lappend values $pin [projection [lsearch -exact $variables $net] $count]
      }
    }
    set table($side) [evaluate $Lib(expr,$master,[lindex $Lib(outputs,$master) 0]) $values $count]
  }
  return [expr {$table(R) == $table(S)}]
}

# REGISTERS BY STRUCTURE

proc baseline::pair_by_structure {} {
  variable Cells
  variable Master
  variable Lib
  variable Partner
  variable Image
  set by_inputs {}
  foreach inst $Cells(S) {
    if {[kind S $inst] ne "sequential" || [info exists Partner(S,$inst)]} continue
    dict lappend by_inputs [list $Lib(group,$Master(S,$inst)) [input_roots S $inst]] $inst
  }
  set added 0
  foreach inst $Cells(R) {
    if {[kind R $inst] ne "sequential" || [info exists Partner(R,$inst)]} continue
    set key {}
    set known 1
    foreach {pin net} [input_roots R $inst] {
      if {[string match "1'b*" $net]} {
        lappend key $pin $net
      } elseif {[info exists Image($net)]} {
        lappend key $pin $Image($net)
      } else {
        set known 0
      }
    }
    if {!$known} continue
    set key [list $Lib(group,$Master(R,$inst)) $key]
    if {![dict exists $by_inputs $key]} continue
    foreach sinst [dict get $by_inputs $key] {
      if {[info exists Partner(S,$sinst)] || ![same_register $inst $sinst]} continue
      pair $inst $sinst structure
      image_outputs $inst $sinst
      incr added
      break
    }
  }
  return $added
}

proc baseline::pair_all {} {
  variable Paired
  array set Paired {name 0 forward 0 structure 0}
  foreach port $::baseline::Ports(R) {
    if {$::baseline::PortDir(R,$port) eq "input"} {
      set_image [find R $port] [find S $port]
    }
  }
  pair_by_name
  find_named_nets
  index_start
  order_revised
  return [pair_forward]
}

proc baseline::pair_forward {} {
  variable Rounds
  if {![info exists Rounds]} { set Rounds 0 }
  while 1 {
    incr Rounds
    forward
    if {[pair_by_structure] == 0} break
  }
  return $Rounds
}

# SINKS AND NEEDED GATES

# Every revised input pin of a paired register or macro, and every output
# port, compared with the start; needed gates are the unpaired ones in the
# fan-in of a sink that differs.
proc baseline::sinks {} {
  variable Cells
  variable Master
  variable Lib
  variable Partner
  variable Image
  variable Ports
  variable PortDir
  variable Need
  variable Sinks
  set Sinks {}
  array unset Need
  foreach port $Ports(R) {
    if {$PortDir(R,$port) ne "output"} continue
    set rnet [root R [find R $port]]
    set snet [root S [find S $port]]
    if {[info exists ::baseline::Proven(port_[lsearch -exact $Ports(S) $port])]} continue
    add_sink port $port $port $rnet $snet
  }
  variable Redrive
  foreach rnet [lsort [array names Redrive]] {
    lappend Sinks [list net $rnet - $Redrive($rnet) $rnet $Redrive($rnet)]
    set driver [lindex $::baseline::Driver(R,$rnet) 0]
    set Need($driver) 1
    foreach {pin input} [input_roots R $driver] { need $input }
  }
  foreach inst $Cells(R) {
    set kind [kind R $inst]
    if {$kind ni {sequential macro} && ![info exists ::baseline::Named(R,$inst)]} continue
    set master $Master(R,$inst)
    if {![info exists Partner(R,$inst)]} {
      if {$kind eq "macro"} {
        lappend Sinks [list unpaired_macro $inst - - - -]
        continue
      }
      lappend Sinks [list new_register $inst - - - -]
      foreach pin $Lib(inputs,$master) {
        set net [pin_net R $inst $pin]
        set rnet [expr {$net eq "" ? "1'b0" : [root R $net]}]
        if {$pin ni $Lib(clocks,$master)} { need $rnet }
      }
      continue
    }
    set sinst $Partner(R,$inst)
    foreach pin $Lib(inputs,$master) {
      set net [pin_net R $inst $pin]
      set rnet [expr {$net eq "" ? "1'b0" : [root R $net]}]
      set snet [pin_net S $sinst $pin]
      set snet [expr {$snet eq "" ? "1'b0" : [root S $snet]}]
      if {$pin in $Lib(clocks,$master)} {
        if {$rnet ne $snet && (![info exists Image($rnet)] || $Image($rnet) ne $snet)} {
          lappend Sinks [list clock $inst $pin $sinst $rnet $snet]
        }
        continue
      }
      if {[info exists ::baseline::PairIndex($sinst)] && [info exists ::baseline::Proven(d_$::baseline::PairIndex($sinst)_[cut_pin $pin])]} continue
      add_sink pin $inst $pin $rnet $snet $sinst
    }
  }
}

proc baseline::add_sink {kind rname pin rnet snet {sinst ""}} {
  variable Image
  variable Sinks
  if {[string match "1'b*" $rnet]} {
    if {$rnet ne $snet} { lappend Sinks [list $kind $rname $pin $sinst $rnet $snet] }
    return
  }
  if {[info exists Image($rnet)]} {
    if {$Image($rnet) ne $snet} { lappend Sinks [list $kind $rname $pin $sinst $rnet $snet] }
    return
  }
  lappend Sinks [list $kind $rname $pin $sinst $rnet $snet]
  need $rnet
}

proc baseline::need {rnet} {
  variable Need
  variable Image
  variable Driver
  variable Partner
  set stack [list $rnet]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[string match "1'b*" $net] || [info exists Image($net)]} continue
    if {![info exists Driver(R,$net)]} continue
    set inst [lindex $Driver(R,$net) 0]
    if {$inst eq "port" || [info exists Need($inst)]} continue
    set kind [kind R $inst]
    if {$kind ni {logic inverter}} continue
    set Need($inst) 1
    foreach {pin input} [input_roots R $inst] { lappend stack $input }
  }
}

# START GATES REUSED IN PLACE

# Start nets whose function the patched block still needs: the images of
# revised nets, the nets at compare points that did not change, and the
# fan-in of both.
proc baseline::needed_start_nets {} {
  variable Image
  variable Driver
  variable Master
  variable Lib
  variable Cells
  variable Partner
  variable PairIndex
  variable Proven
  variable Ports
  variable PortDir
  variable NeededS
  variable Redrive
  array unset NeededS
  set stack {}
  foreach rnet [array names Redrive] { set Redriven($Redrive($rnet)) 1 }
  foreach rnet [array names Image] { lappend stack $Image($rnet) }
  foreach port $Ports(S) {
    if {$PortDir(S,$port) ne "output"} continue
    if {[info exists Proven(port_[lsearch -exact $Ports(S) $port])]} { lappend stack [root S [find S $port]] }
  }
  foreach inst $Cells(S) {
    if {[kind S $inst] ni {sequential macro} && ![info exists ::baseline::Named(S,$inst)]} continue
    set master $Master(S,$inst)
    set paired [info exists PairIndex($inst)]
    foreach pin $Lib(inputs,$master) {
      set net [pin_net S $inst $pin]
      if {$net eq ""} continue
      if {$pin in $Lib(clocks,$master) || ($paired && [info exists Proven(d_$PairIndex($inst)_[cut_pin $pin])])} {
        lappend stack [root S $net]
      }
    }
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[string match "1'b*" $net] || [info exists NeededS($net)]} continue
    set NeededS($net) 1
    if {[info exists Redriven($net)] || ![info exists Driver(S,$net)]} continue
    set inst [lindex $Driver(S,$net) 0]
    if {$inst eq "port" || [kind S $inst] ni {logic inverter}} continue
    foreach {pin input} [input_roots S $inst] { lappend stack $input }
  }
}

# Walking back from each changed compare point, a revised gate takes over
# the start gate that drives the same point when both have the same
# function and the start gate's output is needed nowhere else. Only the
# inputs that differ are then rewired.
proc baseline::reuse_start_gates {} {
  variable Sinks
  variable Need
  variable Driver
  variable Master
  variable Lib
  variable Image
  variable NeededS
  variable Reuse
  variable Claimed
  variable DInst
  array unset Reuse
  array unset Claimed
  needed_start_nets
  set queue {}
  variable Redrive
  foreach sink $Sinks {
    lassign $sink kind rname pin sinst rnet snet
    if {$kind in {pin port net}} { lappend queue [list $rnet $snet] }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] rnet snet
    if {[string match "1'b*" $rnet] || [string match "1'b*" $snet]} continue
    set redriven [expr {[info exists Redrive($rnet)] && $Redrive($rnet) eq $snet}]
    if {([info exists Image($rnet)] || [info exists NeededS($snet)]) && !$redriven} continue
    if {[info exists Claimed($snet)] || [info exists Reuse($rnet)]} continue
    if {![info exists Driver(R,$rnet)] || ![info exists Driver(S,$snet)]} continue
    set rinst [lindex $Driver(R,$rnet) 0]
    set sinst [lindex $Driver(S,$snet) 0]
    if {$rinst eq "port" || $sinst eq "port" || ![info exists Need($rinst)]} continue
    if {[kind S $sinst] ni {logic inverter}} continue
    if {![info exists DInst($sinst)]} continue
    set dinst $DInst($sinst)
    if {[$dinst isDoNotTouch] || [master_map $Master(S,$sinst) [dmaster $dinst]] eq ""} continue
    set best ""
    foreach map [pin_maps $Master(R,$rinst) $Master(S,$sinst)] {
      set score 0
      foreach {rpin spin} $map {
        set rinput [root R [pin_net R $rinst $rpin]]
        set sinput [root S [pin_net S $sinst $spin]]
        if {$rinput eq $sinput && [string match "1'b*" $rinput]} { incr score }
        if {[info exists Image($rinput)] && $Image($rinput) eq $sinput} { incr score }
      }
      if {$best eq "" || $score > [lindex $best 1]} { set best [list $map $score] }
    }
    if {$best eq ""} continue
    set Reuse($rnet) [list $rinst $sinst [lindex $best 0] $snet]
    set Claimed($snet) $rnet
    foreach {rpin spin} [lindex $best 0] {
      set rinput [root R [pin_net R $rinst $rpin]]
      set sinput [root S [pin_net S $sinst $spin]]
      if {![string match "1'b*" $rinput] && ![info exists Image($rinput)]} {
        lappend queue [list $rinput $sinput]
      }
    }
  }
  return [array size Reuse]
}

# Every input pin map from master FROM to master TO under which both
# compute the same function.
proc baseline::pin_maps {from to} {
  variable Lib
  if {[info exists Lib(maps,$from,$to)]} { return $Lib(maps,$from,$to) }
  set result {}
  if {[master_map $from $to] ne ""} {
    set count [llength $Lib(inputs,$to)]
    set out_from [lindex $Lib(outputs,$from) 0]
    set out_to [lindex $Lib(outputs,$to) 0]
    set target $Lib(table,$to,$out_to)
    foreach order [permutations $Lib(inputs,$to)] {
      set values {}
      set map {}
      foreach pin_from $Lib(inputs,$from) pin_to $order {
        lappend values $pin_from [projection [lsearch -exact $Lib(inputs,$to) $pin_to] $count]
        lappend map $pin_from $pin_to
      }
      if {[evaluate $Lib(expr,$from,$out_from) $values $count] == $target} { lappend result $map }
    }
  }
  set Lib(maps,$from,$to) $result
  return $result
}
