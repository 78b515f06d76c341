source [file join [file dirname [file normalize [info script]]] session.tcl]

proc read_database {path lefs} {
    if {![file isfile $path] || ![file readable $path]} {
        pk::input_error "database $path can't be read"
    }
    set db [odb::dbDatabase_create]
    if {[string match *.def $path]} {
        if {![llength $lefs]} {
            pk::input_error "$path is a DEF and no -lef was given"
        }
        foreach lef $lefs {
            if {![file isfile $lef] || ![file readable $lef]} {
                pk::input_error "LEF $lef can't be read"
            }
            odb::read_lef $db $lef
        }
        if {[catch {odb::read_def [$db getTech] $path} message]} {
            pk::input_error "$path can't be read as DEF: $message"
        }
    } elseif {[catch {odb::read_db $db $path} message]} {
        pk::input_error "$path can't be read as a database: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        pk::input_error "$path holds no block"
    }
    return [$chip getBlock]
}

# Fill, decap and tap cells are set aside, antenna cells counted apart.
proc cell_kind {inst} {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_ANTENNACELL"} {
        return diode
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        return physical
    }
    return cell
}

# Signal pins of every counted cell: name -> {kind {pin net ...}}
proc cell_pins {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set kind [cell_kind $inst]
        if {$kind eq "physical"} { continue }
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} { continue }
            set net [$iterm getNet]
            dict set pins [$mterm getName] [expr {$net eq "NULL" ? "" : [pk::unescape [$net getName]]}]
        }
        dict set cells [pk::unescape [$inst getName]] [list $kind $pins]
    }
    return $cells
}

pk::session {
    set lefs {}
    if {[info exists ::env(PK_LEFS)]} {
        set lefs $::env(PK_LEFS)
    }
    set start_block [read_database [pk::environment PK_START] $lefs]
    set patched_block [read_database [pk::environment PK_PATCHED] $lefs]
    if {[$start_block getName] ne [$patched_block getName]} {
        pk::input_error "top modules differ: [$start_block getName] in the start, [$patched_block getName] in the patched database"
    }

    # COMPARE
    set start [cell_pins $start_block]
    set patched [cell_pins $patched_block]
    set counted {}
    set added 0
    set rewired 0
    set removed 0
    set diodes 0
    dict for {name cell} $patched {
        lassign $cell kind pins
        if {![dict exists $start $name]} {
            if {$kind eq "diode"} {
                incr diodes
            } else {
                incr added
                lappend counted "cell $name added"
            }
            continue
        }
        if {$kind eq "diode"} { continue }
        set old_pins [lindex [dict get $start $name] 1]
        set changed 0
        foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
            set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : "\0"}]
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : "\0"}]
            if {$net ne $old_net} {
                set changed 1
                break
            }
        }
        if {$changed} {
            incr rewired
            lappend counted "cell $name rewired"
        }
    }
    dict for {name cell} $start {
        if {[lindex $cell 0] ne "diode" && ![dict exists $patched $name]} {
            incr removed
        }
    }

    # REPORT
    set lines [list \
        [format "%-10s%d" added $added] \
        [format "%-10s%d" rewired $rewired] \
        [format "%-10s%d" counted [expr {$added + $rewired}]] \
        [format "%-10s%d" removed $removed] \
        [format "%-10s%d" diodes $diodes]]
    set channel [open [pk::environment PK_RESULT] w]
    puts $channel [join [concat $lines [lsort -dictionary $counted]] \n]
    close $channel
}
