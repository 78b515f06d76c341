namespace eval baseline {
  variable Proven
}

# Both netlists are cut at registers, macros and ports into combinational
# modules with the same port names: one input for each paired register or
# macro output and input port, one output for each paired register or
# macro input pin and output port. A Yosys equivalence run then says which
# of those outputs the revision leaves as they were.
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
      lappend connections ".$pin\([wire $side $net name]\)"
    }
    lappend body "  $master [string tolower $side]_cell_[incr count] ([join $connections {, }]);"
  }

  set own $inputs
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
    puts $channel "  assign $port = [wire $side $net name];"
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

proc baseline::prove_sinks {folder} {
  variable Cells
  variable Partner
  variable PairIndex
  variable Proven
  variable Lib
  variable LibFiles
  variable EquivLog
  array unset PairIndex
  array unset Proven
  set index 0
  foreach inst $Cells(S) {
    if {[info exists Partner(S,$inst)] && ([kind S $inst] in {sequential macro} || [info exists ::baseline::Named(S,$inst)])} {
      set PairIndex($inst) [incr index]
    }
  }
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
  puts $script "hierarchy -check"
  puts $script "flatten"
  puts $script "opt_clean"
  puts $script "equiv_make cut_S cut_R equiv"
  puts $script "hierarchy -top equiv"
  puts $script "opt_clean"
  puts $script "equiv_simple"
  puts $script "equiv_status"
  close $script
  set EquivLog [file join $folder prove.log]
  set status [catch {exec yosys -q -l $EquivLog -s [file join $folder prove.ys]} message]
  set text ""
  if {[file readable $EquivLog]} {
    set channel [open $EquivLog]
    set text [read $channel]
    close $channel
  }
  if {$status} {
    fail 1 "equivalence run failed: [string trim $message]\n[join [lrange [split [string trim $text] \n] end-4 end] \n]"
  }
  if {[regexp {Equivalence successfully proven} $text]} {
    set unproven 0
  } elseif {![regexp {Of those cells ([0-9]+) are proven and ([0-9]+) are unproven} $text -> proven unproven]} {
    fail 1 "equivalence run: Yosys printed no equiv_status result"
  }
  set failing {}
  foreach {- wire} [regexp -all -inline -line {^\s*Unproven \$equiv \S+: \\?(\S+) \S+$} $text] {
    regsub {_gold$} $wire "" wire
    lappend failing $wire
  }
  if {[llength $failing] != $unproven} {
    fail 1 "equivalence run: $unproven unproven points but [llength $failing] named by equiv_status"
  }
  set failing [lsort -unique $failing]
  foreach inst [array names PairIndex] {
    foreach pin $Lib(inputs,$::baseline::Master(S,$inst)) {
      set Proven(d_$PairIndex($inst)_[cut_pin $pin]) 1
    }
  }
  foreach port $::baseline::Ports(S) {
    set Proven(port_[lsearch -exact $::baseline::Ports(S) $port]) 1
  }
  foreach wire $failing {
    regsub {\[[0-9]+\]$} $wire "" wire
    unset -nocomplain Proven($wire)
  }
  return [llength $failing]
}
