namespace eval pk::export {
    variable port_header {port minmax rf driving_cell from_pin to_pin transition_rise transition_fall
        input_transition drive pin_load wire_load}
}

# PORT CONSTRAINTS
# The timer's own SDC is plain Tcl. It is evaluated in a safe interpreter where the port
# commands only record their arguments and every other command does nothing.
proc pk::export::port_rows {path} {
    variable port_settings [dict create]
    set channel [open $path]
    set text [read $channel]
    close $channel

    set reader [interp create -safe]
    try {
        $reader eval { proc unknown {args} { return "" } }
        foreach kind {port net pin cell clock} {
            interp alias $reader get_${kind}s {} pk::export::sdc_objects $kind
        }
        foreach command {set_driving_cell set_drive set_input_transition set_load} {
            interp alias $reader $command {} pk::export::port_command $command
        }
        if {[catch {$reader eval $text} message]} {
            error "$path can't be read back for its port constraints: $message"
        }
    } finally {
        interp delete $reader
    }

    set rows {}
    foreach port [lsort [dict keys $port_settings]] {
        foreach minmax {max min} {
            foreach rf {r f} {
                if {![dict exists $port_settings $port $minmax,$rf]} continue
                set values [dict get $port_settings $port $minmax,$rf]
                set row [list $port $minmax $rf]
                foreach column {driving_cell from_pin to_pin transition_rise transition_fall input_transition
                                drive pin_load wire_load} {
                    # not expr's ?:, which would rewrite 0.010000 as 0.01
                    if {[dict exists $values $column]} {
                        lappend row [dict get $values $column]
                    } else {
                        lappend row -
                    }
                }
                lappend rows $row
            }
        }
    }
    return $rows
}

proc pk::export::sdc_objects {kind args} {
    lmap name [lindex $args end] { list $kind [string map {\\ {}} $name] }
}

# Port names of an object argument, which may nest lists of objects
proc pk::export::sdc_ports {objects} {
    set ports {}
    foreach item $objects {
        if {[llength $item] == 2 && [lindex $item 0] in {port net pin cell clock}} {
            if {[lindex $item 0] eq "port"} { lappend ports [lindex $item 1] }
        } elseif {[llength $item] > 1 || [lindex $item 0] ne $item} {
            lappend ports {*}[sdc_ports $item]
        }
    }
    return $ports
}

proc pk::export::port_command {command args} {
    variable port_settings
    set keys {-lib_cell -cell -library -pin -from_pin -multiply_by -input_transition_rise -input_transition_fall -clock}
    set options [dict create]
    set positional {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in $keys} {
            dict set options $word [lindex $args [incr i]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            dict set options $word 1
        } else {
            lappend positional $word
        }
    }
    set minmax [expr {[dict exists $options -min] && ![dict exists $options -max] ? "min"
                      : [dict exists $options -max] && ![dict exists $options -min] ? "max" : "max min"}]
    set rf [expr {[dict exists $options -rise] && ![dict exists $options -fall] ? "r"
                  : [dict exists $options -fall] && ![dict exists $options -rise] ? "f" : "r f"}]

    set values [dict create]
    switch -- $command {
        set_driving_cell {
            set cell [expr {[dict exists $options -lib_cell] ? [dict get $options -lib_cell] : [dict get $options -cell]}]
            dict set values driving_cell $cell
            dict set values from_pin [expr {[dict exists $options -from_pin] ? [dict get $options -from_pin] : "-"}]
            dict set values to_pin [dict get $options -pin]
            foreach edge {rise fall} {
                set transition 0
                if {[dict exists $options -input_transition_$edge]} {
                    set transition [dict get $options -input_transition_$edge]
                }
                dict set values transition_$edge [sdc_time $transition]
            }
        }
        set_drive {
            dict set values drive [format %.6f [expr {[sta::resistance_ui_sta [lindex $positional 0]] / 1e3}]]
        }
        set_input_transition {
            dict set values input_transition [sdc_time [lindex $positional 0]]
        }
        set_load {
            set column [expr {[dict exists $options -wire_load] ? "wire_load" : "pin_load"}]
            dict set values $column [format %.6f [expr {[sta::capacitance_ui_sta [lindex $positional 0]] * 1e12}]]
        }
    }

    # A load on a net is not a port constraint; the engine refuses it from the SDC itself.
    foreach port [sdc_ports [lindex $positional end]] {
        foreach side $minmax {
            foreach edge $rf {
                set row [expr {[dict exists $port_settings $port $side,$edge] ? [dict get $port_settings $port $side,$edge] : {}}]
                dict set port_settings $port $side,$edge [dict merge $row $values]
            }
        }
    }
    return ""
}

proc pk::export::sdc_time {value} {
    format %.6f [expr {[sta::time_ui_sta $value] * 1e9}]
}
