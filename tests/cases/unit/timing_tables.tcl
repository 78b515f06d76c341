# Timing tables in the layout of the Penknife interface formats, read from the
# OpenSTA session that sources this file (OpenROAD or sta).

proc pk_ns {seconds} {
  return [format "%.4f" [expr {$seconds * 1e9}]]
}

# Launching clock, launch edge and exception state of a path tag, as a list.
proc pk_group_key {tag} {
  # A virtual clock has no source pin, so its tags carry no clk_src.
  if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v])( \(clock prop\))?(?: clk_src \S+)? crpr_pin (?:null|\S+ (?:min|max))(.*)$} \
        $tag -> clock edge prop rest]} {
    if {[regexp {^\S+ \S+ [\^v](?:max|min) (unclocked|NULL)} $tag]} {
      return [list - r -]
    }
    error "unparsed tag: $tag"
  }
  # An input delay is no exception state, so it does not split the group.
  regsub -all {\minput \S+} $rest {} rest
  set exception [string trim $rest]
  if {$exception eq ""} { set exception - }
  return [list $clock [expr {$edge eq "^" ? "r" : "f"}] $exception]
}

proc pk_all_pins {} {
  set names {}
  foreach pin [get_pins -hierarchical *] { lappend names [get_full_name $pin] }
  foreach port [get_ports *] { lappend names [get_full_name $port] }
  return [lsort $names]
}

proc pk_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  return $pin
}

proc pk_is_port {name} {
  return [expr {[get_pins -quiet $name] eq ""}]
}

proc pk_vertex {name} {
  set pin [pk_pin $name]
  if {[pk_is_port $name]} { set pin [sta::get_port_pin $pin] }
  if {$pin eq "" || $pin eq "NULL"} { return "" }
  return [lindex [$pin vertices] end]
}

# Worst figures per group, transition and analysis at one pin.
proc pk_pin_paths {name} {
  set rows [dict create]
  set vertex [pk_vertex $name]
  if {$vertex eq ""} { return $rows }
  foreach rf {rise fall} {
    foreach mm {max min} {
      set iterator [$vertex path_iterator $rf $mm]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set key [list [pk_group_key [$path tag]] [string index $rf 0] $mm]
        set arrival [$path arrival]
        set required [$path required]
        set slack [$path slack]
        # OpenSTA leaves the required time at zero where no check reaches the
        # pin, and at a huge value where it is unconstrained.
        if {abs($required) > 1e-3 || $required == 0.0} {
          set required ""
          set slack ""
        }
        if {[dict exists $rows $key]} {
          lassign [dict get $rows $key] old_arrival old_required old_slack
          if {($mm eq "max" && $arrival < $old_arrival) || ($mm eq "min" && $arrival > $old_arrival)} {
            set arrival $old_arrival
          }
          if {$old_slack ne "" && ($slack eq "" || $old_slack < $slack)} {
            set required $old_required
            set slack $old_slack
          }
        }
        dict set rows $key [list $arrival $required $slack [$vertex slew $rf $mm]]
      }
      $iterator finish
    }
  }
  return $rows
}

proc pk_group_id {key} {
  global pk_groups
  if {![dict exists $pk_groups $key]} {
    dict set pk_groups $key [dict size $pk_groups]
  }
  return [dict get $pk_groups $key]
}

# Endpoint pins with their check per analysis and capturing clock.
proc pk_endpoints {} {
  set found [dict create]
  set ends [find_timing_paths -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set role [$end check_role]
    regsub {^output (setup|hold)$} $role output role
    dict set found $name [$end min_max] [list $role [get_name [$end target_clk]]]
  }
  return $found
}

proc pk_write_timing {dir mode corner} {
  global pk_groups
  set pk_groups [dict create]
  sta::find_requireds

  set timing [open "$dir/timing_${mode}_${corner}.tsv" w]
  puts $timing "pin\tgroup\trf\tminmax\tarrival\tslew\trequired\tslack"
  foreach name [pk_all_pins] {
    set rows [pk_pin_paths $name]
    foreach key [lsort [dict keys $rows]] {
      lassign $key group rf mm
      lassign [dict get $rows $key] arrival required slack slew
      if {$required eq ""} {
        set required -
        set slack -
      } else {
        set required [pk_ns $required]
        set slack [pk_ns $slack]
      }
      puts $timing "$name\t[pk_group_id $group]\t$rf\t$mm\t[pk_ns $arrival]\t[pk_ns $slew]\t$required\t$slack"
    }
  }
  close $timing

  set endpoints [open "$dir/endpoints_${mode}_${corner}.tsv" w]
  puts $endpoints "pin\tgroup\trf\tcheck\tclock\trequired\tslack"
  set checks [pk_endpoints]
  foreach name [lsort [dict keys $checks]] {
    set rows [pk_pin_paths $name]
    foreach key [lsort [dict keys $rows]] {
      lassign $key group rf mm
      if {![dict exists $checks $name $mm]} { continue }
      lassign [dict get $rows $key] arrival required slack
      if {$slack eq ""} { continue }
      lassign [dict get $checks $name $mm] check clock
      puts $endpoints "$name\t[pk_group_id $group]\t$rf\t$check\t$clock\t[pk_ns $required]\t[pk_ns $slack]"
    }
  }
  close $endpoints

  set groups [open "$dir/groups_${mode}_${corner}.tsv" w]
  puts $groups "group\tclock\tedge\texception"
  dict for {key id} $pk_groups {
    lassign $key clock edge exception
    puts $groups "$id\t$clock\t$edge\t$exception"
  }
  close $groups
}

proc pk_write_clocks {dir mode} {
  set clocks [open "$dir/clocks_${mode}.tsv" w]
  puts $clocks "clock\tperiod\twaveform\tsources\tmaster"
  foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
    set waveform {}
    foreach time [$clock waveform] { lappend waveform [pk_ns $time] }
    set sources {}
    foreach source [$clock sources] { lappend sources [get_full_name $source] }
    puts $clocks "[get_name $clock]\t[pk_ns [$clock period]]\t[join $waveform " "]\t[join $sources " "]\t-"
  }
  close $clocks

  set pins [open "$dir/clockpins_${mode}.tsv" w]
  puts $pins "pin\tclock\tedge"
  foreach name [pk_all_pins] {
    if {[pk_is_port $name] || ![get_property [get_pins $name] is_clock]} { continue }
    set seen {}
    set iterator [[pk_vertex $name] path_iterator rise max]
    while {[$iterator has_next]} {
      set tag [[$iterator next] tag]
      if {![string match "*(clock prop)*" $tag]} { continue }
      lassign [pk_group_key $tag] clock edge
      if {[lsearch $seen "$clock $edge"] < 0} {
        lappend seen "$clock $edge"
        puts $pins "$name\t$clock\t$edge"
      }
    }
    $iterator finish
  }
  close $pins
}

# Worst slack per endpoint, group and check, for comparison with predicted.tsv.
proc pk_write_slacks {file} {
  global pk_groups
  set pk_groups [dict create]
  sta::find_requireds
  set out [open $file w]
  puts $out "pin\tclock\tedge\texception\tcheck\tslack"
  set checks [pk_endpoints]
  foreach name [lsort [dict keys $checks]] {
    set worst [dict create]
    dict for {key values} [pk_pin_paths $name] {
      lassign $key group rf mm
      if {![dict exists $checks $name $mm]} { continue }
      set slack [lindex $values 2]
      if {$slack eq ""} { continue }
      # The minimum output delay gives a hold check, kept apart from the
      # setup check of the same output port.
      set check [lindex [dict get $checks $name $mm] 0]
      if {$check eq "output" && $mm eq "min"} { set check hold }
      set id [list $group $check]
      if {![dict exists $worst $id] || $slack < [dict get $worst $id]} { dict set worst $id $slack }
    }
    dict for {id slack} $worst {
      lassign $id group check
      lassign $group clock edge exception
      puts $out "$name\t$clock\t$edge\t$exception\t$check\t[pk_ns $slack]"
    }
  }
  close $out
}
