namespace eval baseline {
  variable Proven
}

# Both netlists are cut at registers, macros and ports into combinational
# modules with the same port names: one input for each paired register or
# macro output and input port, one output for each paired register or
# macro input pin, output port and named net.
proc baseline::write_cut {side file {extra {}}} {
  variable Cells
  variable Master
  variable Lib
  variable Partner
  variable Ports
  variable PortDir
  variable Pins
  variable PairIndex
  set name($side,1'b0) "1'b0"
  set name($side,1'b1) "1'b1"
  set inputs {}
  set outputs {}
  set assigns {}

  # Named nets are compared at their driver. A cut one is also a free
  # input that its loads read instead.
  foreach rnet [lsort [array names ::baseline::NamedPair]] {
    set index $::baseline::CutIndex($rnet)
    set net [expr {$side eq "R" ? $rnet : $::baseline::NamedPair($rnet)}]
    if {[info exists ::baseline::NetCut($rnet)]} {
      set name($side,$net) c_$index
      set cut_driver($net) cd_$index
      lappend inputs c_$index
      lappend outputs [list nd_$index @cd_$index]
    } else {
      lappend outputs [list nd_$index $net]
    }
  }

  foreach port $Ports($side) {
    set index [lsearch -exact $Ports(S) $port]
    set net [find $side $port]
    if {$PortDir($side,$port) eq "input"} {
      set name($side,$net) port_$index
      lappend inputs port_$index
    } else {
      lappend outputs [list port_$index $net]
    }
  }
  set unpaired 0
  foreach inst $Cells($side) {
    set kind [kind $side $inst]
    if {$kind ni {sequential macro} && ![info exists ::baseline::Named($side,$inst)]} continue
    set master $Master($side,$inst)
    if {$side eq "R" && [info exists Partner(R,$inst)]} {
      set key $PairIndex($Partner(R,$inst))
    } elseif {$side eq "S" && [info exists PairIndex($inst)]} {
      set key $PairIndex($inst)
    } else {
      set key [string tolower $side]u[incr unpaired]
    }
    foreach pin $Lib(outputs,$master) {
      set net [pin_net $side $inst $pin]
      if {$net eq ""} continue
      set name($side,$net) q_${key}_[cut_pin $pin]
      lappend inputs q_${key}_[cut_pin $pin]
    }
    if {![string is integer $key]} continue
    foreach pin $Lib(inputs,$master) {
      if {$pin in $Lib(clocks,$master)} continue
      set net [pin_net $side $inst $pin]
      if {$net eq ""} { set net "1'b0" }
      lappend outputs [list d_${key}_[cut_pin $pin] $net]
    }
  }

  set body {}
  set count 0
  foreach inst $Cells($side) {
    set kind [kind $side $inst]
    if {$kind in {sequential macro physical} || [info exists ::baseline::Named($side,$inst)]} continue
    set master $Master($side,$inst)
    if {$kind in {tie0 tie1}} {
      set net [pin_net $side $inst [lindex $Lib(outputs,$master) 0]]
      if {$net ne ""} { lappend assigns [list [wire $side $net name] [expr {$kind eq "tie1" ? "1'b1" : "1'b0"}]] }
      continue
    }
    set connections {}
    foreach {pin net} $Pins($side,$inst) {
      if {[info exists cut_driver($net)] && $pin in $Lib(outputs,$master)} {
        lappend connections ".$pin\($cut_driver($net)\)"
      } else {
        lappend connections ".$pin\([wire $side $net name]\)"
      }
    }
    lappend body "  $master [string tolower $side]_cell_[incr count] ([join $connections {, }]);"
  }

  set own $inputs
  set ::baseline::CutOutputs($side) [lmap output $outputs { lindex $output 0 }]
  foreach input $extra {
    if {$input ni $inputs} { lappend inputs $input }
  }
  set channel [open $file w]
  set ports [concat $inputs [lmap output $outputs { lindex $output 0 }]]
  puts $channel "module cut_$side ([join $ports {, }]);"
  foreach input $inputs { puts $channel "  input $input;" }
  foreach output $outputs {
    lassign $output port net
    puts $channel "  output $port;"
    if {[string index $net 0] eq "@"} {
      puts $channel "  wire [string range $net 1 end];"
      puts $channel "  assign $port = [string range $net 1 end];"
    } else {
      puts $channel "  assign $port = [wire $side $net name];"
    }
  }
  foreach assign $assigns { puts $channel "  assign [lindex $assign 0] = [lindex $assign 1];" }
  foreach wire [array names name "$side,*"] {
    set value $name($wire)
    if {[string match "n_*" $value]} { puts $channel "  wire $value;" }
  }
  puts $channel [join $body "\n"]
  puts $channel "endmodule"
  close $channel
  return $own
}

proc baseline::cut_pin {pin} {
  regsub -all {[^A-Za-z0-9_]} $pin _ pin
  return $pin
}

proc baseline::wire {side net namesVar} {
  upvar 1 $namesVar name
  if {![info exists name($side,$net)]} {
    set name($side,$net) "n_[string tolower $side]_[array size name]"
  }
  return $name($side,$net)
}

# The first run finds the compare points and named nets that changed. A
# second run, with the changed named nets cut, shows which points driving
# those nets with the revised logic would fix. That is taken where it
# leaves fewer points to rebuild.
proc baseline::prove_sinks {folder} {
  variable Cells
  variable Partner
  variable PairIndex
  variable CutIndex
  variable NamedPair
  variable NetCut
  variable Redrive
  variable Paired
  variable Proven
  array unset PairIndex
  array unset CutIndex
  array unset Redrive
  array unset NetCut
  set index 0
  foreach rnet [lsort [array names NamedPair]] { set CutIndex($rnet) [incr index] }
  set index 0
  foreach inst $Cells(S) {
    if {[info exists Partner(S,$inst)] && ([kind S $inst] in {sequential macro} || [info exists ::baseline::Named(S,$inst)])} {
      set PairIndex($inst) [incr index]
    }
  }

  set failing [equivalence_run [file join $folder uncut]]
  array set first [array get Proven]
  set changed {}
  foreach rnet [lsort [array names NamedPair]] {
    if {[info exists Proven(nd_$CutIndex($rnet))]} {
      set_image $rnet $NamedPair($rnet)
      incr Paired(net)
    } else {
      lappend changed $rnet
    }
  }
  if {![llength $changed]} { return $failing }

  foreach rnet $changed { set NetCut($rnet) $NamedPair($rnet) }
  set failing_cut [equivalence_run [file join $folder cut]]
  if {$failing_cut < $failing} {
    foreach rnet $changed {
      set Redrive($rnet) $NamedPair($rnet)
      set_image $rnet $NamedPair($rnet)
    }
    return $failing_cut
  }
  array unset Proven
  array set Proven [array get first]
  return $failing
}

# Returns the number of register, macro, named-cell and port points that
# differ.
proc baseline::equivalence_run {folder} {
  variable Proven
  variable Lib
  variable LibFiles
  variable PairIndex
  array unset Proven
  file mkdir $folder
  set start_inputs [write_cut S [file join $folder cut_start.v]]
  set revised_inputs [write_cut R [file join $folder cut_revised.v] $start_inputs]
  write_cut S [file join $folder cut_start.v] $revised_inputs
  set script [open [file join $folder prove.ys] w]
  foreach file $LibFiles {
    puts $script "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch [list $file]"
  }
  puts $script "read_verilog [list [file join $folder cut_start.v]]"
  puts $script "read_verilog [list [file join $folder cut_revised.v]]"
  puts $script "flatten"
  puts $script "opt_clean -purge"
  puts $script "miter -equiv -flatten -make_outcmp cut_S cut_R miter"
  puts $script "hierarchy -top miter"
  puts $script "techmap"
  puts $script "aigmap"
  # The names come from an ASCII copy, while ABC reads the binary one,
  # because its &r misreads the ASCII format.
  puts $script "write_aiger -ascii -symbols [list [file join $folder miter.aag]]"
  puts $script "write_aiger [list [file join $folder miter.aig]]"
  close $script
  set log [file join $folder prove.log]
  run_tool yosys $log yosys -q -l $log -s [file join $folder prove.ys]
  foreach file {miter.aag miter.aig} {
    if {![file readable [file join $folder $file]]} { fail 1 "equivalence run: Yosys wrote no $file" }
  }

  # Each compare output of the miter is 1 where the two netlists agree.
  # SAT sweeping turns it into the constant 1 only where that is proved.
  set sweep_log [file join $folder sweep.log]
  set swept [file join $folder swept.aig]
  run_tool yosys-abc $sweep_log yosys-abc -c "&r [file join $folder miter.aig]; &fraig; &w $swept" > $sweep_log
  if {![file readable $swept]} { fail 1 "equivalence run: ABC wrote no [file tail $swept]" }
  set names {}
  set channel [open [file join $folder miter.aag]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^o([0-9]+) cmp_(\S+)$} $line -> index name]} { dict set names $index $name }
  }
  close $channel
  set channel [open $swept r]
  fconfigure $channel -translation binary
  set header [split [gets $channel]]
  if {[lindex $header 0] ne "aig" || [llength $header] < 6} {
    close $channel
    fail 1 "equivalence run: $swept is no AIGER file"
  }
  lassign [lrange $header 1 5] - inputs latches outputs
  for {set i 0} {$i < $latches} {incr i} { gets $channel }
  set literals {}
  for {set i 0} {$i < $outputs} {incr i} { lappend literals [string trim [gets $channel]] }
  close $channel
  set points [llength $::baseline::CutOutputs(S)]
  if {$points != [llength $::baseline::CutOutputs(R)]} {
    fail 1 "equivalence run: the cut netlists have $points and [llength $::baseline::CutOutputs(R)] compare outputs"
  }
  if {[dict size $names] != $points} {
    fail 1 "equivalence run: [dict size $names] compare outputs in the miter for $points compare points"
  }
  set failing {}
  dict for {index name} $names {
    if {$index >= [llength $literals]} { fail 1 "equivalence run: output $index missing from $swept" }
    if {[lindex $literals $index] eq "1"} {
      set Proven($name) 1
    } else {
      lappend failing $name
    }
  }
  set points 0
  foreach name $failing {
    if {![string match nd_* $name]} { incr points }
  }
  return $points
}

proc baseline::run_tool {name log args} {
  if {[catch {exec {*}$args 2> $log.err} message]} {
    set text ""
    foreach file [list $log $log.err] {
      if {![file readable $file]} continue
      set channel [open $file]
      append text [read $channel]
      close $channel
    }
    fail 1 "$name failed in the equivalence run: [string trim $message]\n[join [lrange [split [string trim $text] \n] end-4 end] \n]"
  }
}
