set baseline_dir [file dirname [file normalize [info script]]]
foreach part {netlist pair equal place map report} {
  source [file join $baseline_dir baseline_$part.tcl]
}

proc baseline::read_setup {file} {
  if {![file readable $file]} { fail 2 "setup file $file can't be read" }
  set interp [interp create]
  if {[catch {$interp eval [list source $file]} message]} {
    interp delete $interp
    fail 2 "$file: $message"
  }
  set entries [$interp eval {if {[array exists block]} { array get block }}]
  interp delete $interp
  array set block $entries
  foreach key [array names block] {
    if {$key ni {top odb current lef corners modes spare_pattern jobs fill_rules}
        && ![regexp {^(lib|spef),[A-Za-z0-9_]+$|^sdc,[A-Za-z0-9_]+$} $key]} {
      fail 2 "$file: unknown key block($key)"
    }
  }
  foreach key {top odb current lef corners modes} {
    if {![info exists block($key)]} { fail 2 "$file: block($key) is missing" }
  }
  foreach corner $block(corners) {
    foreach key [list lib,$corner spef,$corner] {
      if {![info exists block($key)]} { fail 2 "$file: block($key) is missing" }
    }
  }
  foreach mode $block(modes) {
    if {![info exists block(sdc,$mode)]} { fail 2 "$file: block(sdc,$mode) is missing" }
  }
  foreach key [array names block] {
    if {$key in {top corners modes spare_pattern jobs}} continue
    foreach path $block($key) {
      if {![file readable $path]} { fail 2 "$file: block($key) names $path, which can't be read" }
    }
  }
  return [array get block]
}

proc baseline::progress {message} {
  variable Started
  if {![info exists Started]} { set Started [clock milliseconds] }
  puts [format "baseline: %s (%.1f s)" $message [expr {([clock milliseconds] - $Started) / 1000.0}]]
}

proc baseline::main {} {
  variable Ports
  variable PortDir
  variable FanoutLimit
  variable Window
  variable Lib
  foreach name {PK_SETUP PK_START_SYNTH PK_REVISED PK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail 2 "environment variable $name is not set" }
  }
  variable Out $::env(PK_OUT)
  file mkdir $Out
  foreach name {changes.tcl report.txt error.txt prove} { file delete -force [file join $Out $name] }
  set Window 200.0
  if {[info exists ::env(PK_WINDOW)]} {
    if {![string is double -strict $::env(PK_WINDOW)]} { fail 2 "PK_WINDOW is not a number" }
    set Window $::env(PK_WINDOW)
  }
  array set block [read_setup $::env(PK_SETUP)]
  set start_time [clock seconds]
  progress "setup read"

  # DATABASE AND LIBRARIES
  if {[catch {read_db $block(odb)} message]} { fail 2 "$block(odb): $message" }
  set corner [lindex $block(corners) 0]
  set Lib(fanout_limits) {}
  foreach file $block(lib,$corner) {
    if {[catch {read_liberty $file} message]} { fail 2 "$file: $message" }
    scan_liberty $file
  }
  if {[[block] getName] ne $block(top)} {
    fail 2 "$block(odb): top is [[block] getName], not $block(top)"
  }
  foreach mode $block(modes) {
    if {[catch {read_sdc $block(sdc,$mode)} message]} { fail 2 "$block(sdc,$mode): $message" }
    set channel [open $block(sdc,$mode)]
    foreach {- value} [regexp -all -inline -line {^\s*set_max_fanout\s+([0-9.]+)} [read $channel]] {
      lappend Lib(fanout_limits) $value
    }
    close $channel
  }
  set FanoutLimit 1000000
  foreach value $Lib(fanout_limits) {
    set FanoutLimit [expr {min($FanoutLimit, int($value))}]
  }

  progress "database and libraries read"

  # NETLISTS
  read_netlist S $::env(PK_START_SYNTH) $block(top)
  connect_netlist S $::env(PK_START_SYNTH)
  read_netlist R $::env(PK_REVISED) $block(top)
  connect_netlist R $::env(PK_REVISED)
  set start_ports [lsort [lmap port $Ports(S) { list $port $PortDir(S,$port) }]]
  set revised_ports [lsort [lmap port $Ports(R) { list $port $PortDir(R,$port) }]]
  if {$start_ports ne $revised_ports} {
    fail 2 "$::env(PK_REVISED): top ports differ from those of $::env(PK_START_SYNTH)"
  }

  progress "netlists read"

  # PAIRING
  variable Rounds [pair_all]
  progress "pairing done"
  variable LibFiles {}
  foreach side {S R} {
    foreach inst $::baseline::Cells($side) {
      set master $::baseline::Master($side,$inst)
      if {$Lib(kind,$master) ni {logic buffer inverter tie0 tie1}} continue
      if {[info exists Lib(file,$master)] && $Lib(file,$master) ni $LibFiles} { lappend LibFiles $Lib(file,$master) }
    }
  }
  variable Failing [prove_sinks [file join $Out prove]]
  pair_forward
  progress "$Failing compare points changed, [array size ::baseline::Redrive] named nets to drive anew"
  sinks

  # MAPPING
  index_database
  variable ReusedCount [reuse_start_gates]
  find_clock_nets
  find_spares [expr {[info exists block(spare_pattern)] ? $block(spare_pattern) : ""}]
  index_rows
  find_library_cells
  progress "database indexed, [llength $::baseline::Spares] spares"
  map_patch
  progress "patch mapped"

  variable Seconds [expr {[clock seconds] - $start_time}]
  write_changes [file join $Out changes.tcl] $block(top)
  write_report [file join $Out report.txt] [array get block]
  if {[llength $::baseline::Unmapped]} { return 3 }
  return 0
}

# Tie masters and the smallest buffer are taken from cells already in the
# database, so that no cell the flow left out is brought in.
proc baseline::find_library_cells {} {
  variable TieNets
  variable TieMaster
  variable BufferMaster
  set TieNets(0) {}
  set TieNets(1) {}
  set BufferMaster ""
  set buffer_area ""
  foreach inst [[block] getInsts] {
    set master [dmaster $inst]
    set kind [load_master $master]
    if {$kind in {tie0 tie1}} {
      set value [string index $kind end]
      set TieMaster($value) $master
      set net [[$inst findITerm [lindex $::baseline::Lib(outputs,$master) 0]] getNet]
      if {$net ne "NULL"} { lappend TieNets($value) $net }
    } elseif {$kind eq "buffer" && ![is_clock_cell $inst]} {
      set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      if {$buffer_area eq "" || $area < $buffer_area} {
        set BufferMaster $master
        set buffer_area $area
      }
    }
  }
}

proc baseline::is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_clock [$iterm getNet]]} { return 1 }
  }
  return 0
}

if {[catch {baseline::main} result options]} {
  set code 1
  set errorcode [dict get $options -errorcode]
  if {[lindex $errorcode 0] eq "PENKNIFE"} {
    set code [lindex $errorcode 1]
  } else {
    set result "$result\n[dict get $options -errorinfo]"
  }
  if {[info exists ::env(PK_OUT)] && $::env(PK_OUT) ne ""} {
    catch {
      file mkdir $::env(PK_OUT)
      foreach name {changes.tcl report.txt prove} { file delete -force [file join $::env(PK_OUT) $name] }
      set channel [open [file join $::env(PK_OUT) error.txt] w]
      puts $channel $result
      close $channel
    }
  }
  if {[info exists ::env(PK_ERROR)] && $::env(PK_ERROR) ne ""} {
    catch {
      set channel [open $::env(PK_ERROR) w]
      puts $channel $result
      close $channel
    }
  }
  puts stderr "baseline: $result"
  exit $code
}
exit $result
