source [file join [file dirname [file normalize [info script]]] session.tcl]

pk::session {
    set setup [pk::setup::read [pk::environment PK_SETUP]]
    set changes [file normalize [pk::environment PK_CHANGES]]
    set out [pk::environment PK_OUT]
    if {![file isfile $changes] || ![file readable $changes]} {
        pk::input_error "change list $changes can't be read"
    }

    # START DATABASE AND TIMER
    set block [pk::read_start $setup]
    foreach lib [dict get $setup lib,[lindex [dict get $setup corners] 0]] {
        read_liberty $lib
    }
    set clock_nets {}
    foreach mode [dict get $setup modes] {
        set_mode $mode
        foreach file [dict get $setup sdc,$mode] {
            read_sdc $file
        }
        foreach net [sta::find_all_clk_nets] {
            lappend clock_nets [pk::unescape [$net getName]]
        }
    }
    pk::configure -spare_pattern [dict get $setup spare_pattern] -clock_nets [lsort -unique $clock_nets]

    # A first reading only looks for -metal_only, which decides whether the fill goes.
    proc source_changes {mode} {
        pk::configure -mode $mode
        pk::reset
        if {[catch {uplevel #0 [list source $::changes]} message options]} {
            if {[lrange [dict get $options -errorcode] 0 1] eq {PENKNIFE INPUT}} {
                pk::input_error "$::changes: $message"
            }
            set where ""
            regexp {\(file "[^"]*" line (\d+)\)} [dict get $options -errorinfo] -> line
            if {[info exists line]} { set where " line $line" }
            pk::input_error "$::changes$where: $message"
        }
        if {![pk::finished]} {
            pk::input_error "$::changes: no pk::end"
        }
    }
    source_changes record
    set metal_only [pk::metal_only]

    # FILL
    if {!$metal_only} {
        set before [llength [$block getInsts]]
        remove_fillers
        puts "Removed [expr {$before - [llength [$block getInsts]]}] fill and decap cells"
    }

    # CHANGE LIST
    set before [llength [$block getInsts]]
    source_changes apply
    global_connect
    puts "Applied [llength [pk::commands]] commands, [expr {[llength [$block getInsts]] - $before}] instances more"

    # LEGALIZE NEW CELLS
    set new_cells {}
    foreach command [pk::commands] {
        if {[lindex $command 1] eq "create_instance"} {
            lappend new_cells [lindex $command 2 0]
        }
    }
    if {[llength $new_cells]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [pk::unescape [$inst getName]] ni $new_cells} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach name $new_cells {
            set inst [pk::db_object inst $name]
            lassign [$inst getLocation] x y
            puts [format "Placed %s at %.3f %.3f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
    check_placement -verbose

    # RESULTS
    write_db [file join $out applied.odb]
    write_verilog [file join $out patched.v]
}
