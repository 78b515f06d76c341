# Writes the export folder and the SPEF files of one unit case from its own
# netlist (export/current.v), placement (place.tsv), settings (case.tcl) and
# SDC, with OpenROAD and its OpenSTA. Run from the repository root:
#
#   PK_CASE=tests/cases/unit/r5_spare_flop openroad -no_init -exit tests/cases/unit/write_export.tcl
#
# The tables are committed with the case. The wires are a rectilinear minimum
# spanning tree over the pin centres, with the resistance and capacitance per
# um below, and the SPEF holds the same tree. A case can lengthen a net's route
# (detours: net, sink pin, extra um) and let two nets run side by side
# (couplings: net, net, um of run).
#
# PK_OUT writes the folder elsewhere (the tests compare it with the committed
# one). PK_NETLIST and PK_PLACE_EXTRA give an edited netlist and the places of
# its new cells, and PK_WIRES_ONLY stops after the SPEF of such a netlist.

set case [file normalize $::env(PK_CASE)]
set out [expr {[info exists ::env(PK_OUT)] ? [file normalize $::env(PK_OUT)] : $case}]
set netlist [expr {[info exists ::env(PK_NETLIST)] ? $::env(PK_NETLIST) : "$case/export/current.v"}]
set here [file dirname [file normalize [info script]]]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $case/case.tcl

set libraries [dict create \
  slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
# kOhm and pF per um, about 10% above and below the kit's own wire RC
set wire_rc [dict create slow {0.00228 0.000190} fast {0.00187 0.000156}]

# SCENARIOS
# The top session runs one child session per mode and corner, then writes the
# tables that hold every scenario.
if {![info exists ::env(PK_MODE)]} {
  file mkdir $out/export
  foreach corner {slow fast} {
    foreach mode $modes {
      exec env PK_MODE=$mode PK_CORNER=$corner [info nameofexecutable] -no_init -no_splash -exit [info script] \
        >@ stdout 2>@ stderr
    }
  }

  if {[info exists ::env(PK_WIRES_ONLY)]} { exit 0 }
  set design [open $out/export/design.tsv w]
  puts $design "key\tvalue"
  puts $design "top\t$top"
  puts $design "dbu\t1000"
  puts $design "die\t$die"
  puts $design "core\t$die"
  puts $design "site\tCoreSite 0.48 3.78"
  puts $design "modes\t$modes"
  puts $design "corners\tslow fast"
  puts $design "lib.slow\t\${FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  puts $design "lib.fast\t\${FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
  puts $design "spef.slow\t\${CASE}/slow.spef"
  puts $design "spef.fast\t\${CASE}/fast.spef"
  foreach mode $modes {
    puts $design "sdc.$mode\t\${CASE}/$mode.sdc"
    puts $design "timer_sdc.$mode\tsdc_$mode.sdc"
  }
  set lefs "\${FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \${FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
  puts $design "lef\t$lefs"
  puts $design "derate\t1.05 0.95"
  puts $design "source.current\t\${SHA256:\${CASE}/export/current.v}"
  puts $design "source.lef\t\${SHA256:$lefs}"
  foreach corner {slow fast} {
    set library [string map [list $::env(FLOW_HOME) "\${FLOW_HOME}"] [dict get $libraries $corner]]
    puts $design "source.lib,$corner\t\${SHA256:$library}"
    puts $design "source.spef,$corner\t\${SHA256:\${CASE}/$corner.spef}"
  }
  foreach mode $modes {
    puts $design "source.sdc,$mode\t\${SHA256:\${CASE}/$mode.sdc}"
  }
  close $design
  foreach mode $modes {
    file delete $out/export/.clock_nets_$mode
  }
  exit 0
}

set mode $::env(PK_MODE)
set corner $::env(PK_CORNER)
lassign [dict get $wire_rc $corner] res_per_um cap_per_um

# DATABASE
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty [dict get $libraries $corner]
read_verilog $netlist
link_design $top
initialize_floorplan -die_area $die -core_area $die -site CoreSite
make_tracks

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc fmt {value} { return [format "%.3f" [expr {double($value) / $::dbu}]] }

# PLACEMENT
set lines [split [exec cat $case/place.tsv] \n]
if {[info exists ::env(PK_PLACE_EXTRA)]} {
  set lines [concat $lines [lrange [split [exec cat $::env(PK_PLACE_EXTRA)] \n] 1 end]]
}
foreach line [lrange $lines 1 end] {
  if {$line eq ""} { continue }
  lassign [split $line \t] name master x y orient status dont_touch
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [info exists ::env(PK_NETLIST)] && ![regexp {^sg13g2_(fill|decap)_} $master]} {
    continue
  }
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  } elseif {[[$inst getMaster] getName] ne $master} {
    error "place.tsv: $name is [[$inst getMaster] getName] in the netlist, not $master"
  }
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus [string toupper $status]
  $inst setDoNotTouch $dont_touch
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { error "[$inst getName] has no row in place.tsv" }
}
foreach {name x y} $ports {
  place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.3 0.3}
}
foreach name $dont_touch_nets {
  [$block findNet $name] setDoNotTouch 1
}

# PIN CENTRES
# The centre of the first shape of each pin, as the formats ask.
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [$inst getLocation] x y
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $cx}] [expr {$y + $cy}]] }
    MX { return [list [expr {$x + $cx}] [expr {$y + [$master getHeight] - $cy}]] }
    default { error "[$inst getName]: orientation [$inst getOrient] is not used by the cases" }
  }
}
proc port_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc signal {iterm} {
  return [expr {[lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0}]
}

# WIRES
# Net name -> list of {node x y direction}, the driver first.
proc net_nodes {net} {
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![signal $iterm]} { continue }
    set node "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    set entry [concat [list $node] [pin_centre $iterm] [$iterm getIoType]]
    if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $entry } else { lappend sinks $entry }
  }
  foreach bterm [$net getBTerms] {
    set entry [concat [list [$bterm getName]] [port_centre $bterm] [$bterm getIoType]]
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers $entry } else { lappend sinks $entry }
  }
  return [concat $drivers $sinks]
}

# Prim's tree from the first node; returns a list of {from to length_dbu}.
proc spanning_tree {nodes} {
  set edges {}
  set inside [list 0]
  set outside {}
  for {set i 1} {$i < [llength $nodes]} {incr i} { lappend outside $i }
  while {[llength $outside] > 0} {
    set best ""
    foreach i $inside {
      lassign [lindex $nodes $i] - xi yi
      foreach j $outside {
        lassign [lindex $nodes $j] - xj yj
        set length [expr {abs($xi - $xj) + abs($yi - $yj)}]
        if {$best eq "" || $length < [lindex $best 2]} { set best [list $i $j $length] }
      }
    }
    lappend edges $best
    lappend inside [lindex $best 1]
    set outside [lsearch -all -inline -not -exact $outside [lindex $best 1]]
  }
  return $edges
}

set lengths [dict create]
set spef_nets {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  set nodes [net_nodes $net]
  if {[llength $nodes] < 2} {
    dict set lengths [$net getName] 0
    continue
  }
  set edges [spanning_tree $nodes]

  # Start route detour, added to the tree edge that ends at the named pin
  if {[info exists detours]} {
    foreach {name pin extra} $detours {
      if {$name ne [$net getName]} { continue }
      set found 0
      for {set k 0} {$k < [llength $edges]} {incr k} {
        lassign [lindex $edges $k] i j length
        if {[lindex [lindex $nodes $j] 0] eq $pin} {
          lset edges $k [list $i $j [expr {$length + [um $extra]}]]
          set found 1
        }
      }
      if {!$found} { error "detours: $pin is not a sink of $name" }
    }
  }

  set total 0
  foreach edge $edges { set total [expr {$total + [lindex $edge 2]}] }
  dict set lengths [$net getName] [expr {$total / $dbu}]
  lappend spef_nets [list [$net getName] $nodes $edges]
}

if {$mode eq [lindex $modes 0]} {
  set spef [open $out/$corner.spef w]
  puts $spef "*SPEF \"IEEE 1481-1998\""
  puts $spef "*DESIGN \"$top\""
  puts $spef "*DATE \"\""
  puts $spef "*VENDOR \"\""
  puts $spef "*PROGRAM \"write_export.tcl\""
  puts $spef "*VERSION \"\""
  puts $spef "*DESIGN_FLOW \"\""
  puts $spef "*DIVIDER /"
  puts $spef "*DELIMITER :"
  puts $spef "*BUS_DELIMITER \[ \]"
  puts $spef "*T_UNIT 1 NS"
  puts $spef "*C_UNIT 1 PF"
  puts $spef "*R_UNIT 1 KOHM"
  puts $spef "*L_UNIT 1 HENRY"
  puts $spef ""
  # Ground capacitance per node of every net
  set net_caps [dict create]
  foreach entry $spef_nets {
    lassign $entry name nodes edges
    set caps [dict create]
    foreach node $nodes { dict set caps [lindex $node 0] 0.0 }
    foreach edge $edges {
      lassign $edge i j length
      set half [expr {$cap_per_um * $length / $dbu / 2.0}]
      dict set caps [lindex [lindex $nodes $i] 0] [expr {[dict get $caps [lindex [lindex $nodes $i] 0]] + $half}]
      dict set caps [lindex [lindex $nodes $j] 0] [expr {[dict get $caps [lindex [lindex $nodes $j] 0]] + $half}]
    }
    dict set net_caps $name $caps
  }

  # COUPLING
  # A run beside another net turns that much of each net's own wire capacitance,
  # taken from its largest node, into coupling, so every net keeps its total.
  # The line is written alike in both nets, as the block's sign-off extraction
  # writes it.
  set coupled [dict create]
  if {[info exists couplings]} {
    foreach {first second run} $couplings {
      set value [expr {$cap_per_um * $run}]
      set ends {}
      foreach name [list $first $second] {
        set caps [dict get $net_caps $name]
        set largest ""
        dict for {label cap} $caps {
          if {$largest eq "" || $cap > [dict get $caps $largest]} { set largest $label }
        }
        if {[dict get $caps $largest] < $value} { error "couplings: $name has too little wire for $run um" }
        dict set net_caps $name $largest [expr {[dict get $caps $largest] - $value}]
        lappend ends $largest
      }
      foreach name [list $first $second] {
        dict lappend coupled $name [concat $ends [list $value]]
      }
    }
  }

  foreach entry $spef_nets {
    lassign $entry name nodes edges
    set caps [dict get $net_caps $name]
    puts $spef "*D_NET $name [format %.6f [expr {$cap_per_um * [dict get $lengths $name]}]]"
    puts $spef "*CONN"
    foreach node $nodes {
      lassign $node label x y direction
      set kind [expr {[string first : $label] < 0 ? "*P" : "*I"}]
      set dir [expr {$direction eq "OUTPUT" ? "O" : "I"}]
      if {$kind eq "*P"} { set dir [expr {$direction eq "INPUT" ? "I" : "O"}] }
      puts $spef "$kind $label $dir"
    }
    puts $spef "*CAP"
    set index 0
    dict for {label cap} $caps {
      puts $spef "[incr index] $label [format %.6f $cap]"
    }
    if {[dict exists $coupled $name]} {
      foreach pair [dict get $coupled $name] {
        lassign $pair one other cap
        puts $spef "[incr index] $one $other [format %.6f $cap]"
      }
    }
    puts $spef "*RES"
    set index 0
    foreach edge $edges {
      lassign $edge i j length
      set res [format %.6f [expr {$res_per_um * $length / $dbu}]]
      puts $spef "[incr index] [lindex [lindex $nodes $i] 0] [lindex [lindex $nodes $j] 0] $res"
    }
    puts $spef "*END"
    puts $spef ""
  }
  close $spef
}

if {[info exists ::env(PK_WIRES_ONLY)]} { exit 0 }

# TIMING
source $here/timing_tables.tcl
read_spef $out/$corner.spef
# A relative path that the SDC sources is found from the case folder
set previous [pwd]
cd $case
read_sdc $case/$mode.sdc
cd $previous
pk_write_timing $out/export $mode $corner
pk_write_clocks $out/export $mode
if {$corner eq "slow"} {
  write_sdc -no_timestamp -digits 6 $out/export/sdc_$mode.sdc
  source $here/../../../src/tcl/penknife/export_ports.tcl
  set ports [open $out/export/ports_$mode.tsv w]
  puts $ports [join $pk::export::port_header \t]
  foreach row [pk::export::port_rows $out/export/sdc_$mode.sdc] {
    puts $ports [join $row \t]
  }
  close $ports
}

# PHYSICAL TABLES
# Written by every session alike; only the net kinds need the clock network.
set clock_nets [dict create]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    set vertex [pk_vertex "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$vertex eq ""} { continue }
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      if {[string match "*(clock prop)*" [[$iterator next] tag]]} { dict set clock_nets [$net getName] 1 }
    }
    $iterator finish
  }
}
set kinds_file $out/export/.clock_nets_$mode
set kinds [open $kinds_file w]
puts $kinds [dict keys $clock_nets]
close $kinds
foreach other $modes {
  if {[file exists $out/export/.clock_nets_$other]} {
    foreach name [exec cat $out/export/.clock_nets_$other] { dict set clock_nets $name 1 }
  }
}

set cells [open $out/export/cells.tsv w]
puts $cells "instance\tmaster\tclass\tx\ty\twidth\theight\torient\tstatus\tdont_touch"
set pins [open $out/export/pins.tsv w]
puts $pins "pin\tinstance\tnet\tdirection\tx\ty"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $cells [join [list [$inst getName] [$master getName] [string map {{ } _} [$master getType]] [fmt $x] [fmt $y] \
    [fmt [$master getWidth]] [fmt [$master getHeight]] [$inst getOrient] [string tolower [$inst getPlacementStatus]] \
    [$inst isDoNotTouch]] \t]
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
                   [$inst getITerms]] {
    if {![signal $iterm]} { continue }
    set net [$iterm getNet]
    lassign [pin_centre $iterm] px py
    puts $pins [join [list [$inst getName]/[[$iterm getMTerm] getName] [$inst getName] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}] [string tolower [$iterm getIoType]] [fmt $px] [fmt $py]] \t]
  }
}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  lassign [port_centre $bterm] px py
  puts $pins "[$bterm getName]\t-\t[[$bterm getNet] getName]\t[string tolower [$bterm getIoType]]\t[fmt $px]\t[fmt $py]"
}
close $cells
close $pins

set nets [open $out/export/nets.tsv w]
puts $nets "net\tkind\tdont_touch\tmacro\trouted_length"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  set name [$net getName]
  set kind signal
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT" && ($pin eq "RESET_B" || $pin eq "SET_B")} { set kind reset }
  }
  # A tie net that holds a spare's reset is a constant first.
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set kind tie
    }
  }
  if {[dict exists $clock_nets $name]} { set kind clock }
  puts $nets "$name\t$kind\t[$net isDoNotTouch]\t0\t[format %.3f [dict get $lengths $name]]"
}
close $nets

set rows [open $out/export/rows.tsv w]
puts $rows "row\tsite\tx\ty\torient\tsites\tstep"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  puts $rows [join [list [$row getName] [[$row getSite] getName] [fmt $x] [fmt $y] [$row getOrient] \
    [$row getSiteCount] [fmt [$row getSpacing]]] \t]
}
close $rows

set blocked [open $out/export/blockages.tsv w]
puts $blocked "kind\tx0\ty0\tx1\ty1\towner"
foreach entry $blockages {
  puts $blocked [join $entry \t]
}
close $blocked
exit 0
