source [file join [file dirname [file normalize [info script]]] setup.tcl]

proc reference {} {
    foreach name {PK_SETUP PK_MODE PK_CORNER PK_SLACKS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            pk::input_error "environment variable $name is not set"
        }
    }
    set setup [pk::setup::read $::env(PK_SETUP)]
    set mode $::env(PK_MODE)
    set corner $::env(PK_CORNER)

    # DESIGN FROM A NETLIST
    # The netlist the export writes from the database is the one to give in PK_NETLIST. A flow's
    # final netlist may leave out the antenna diodes, whose pin load the SPEF still carries.
    set netlist [dict get $setup current]
    if {[info exists ::env(PK_NETLIST)] && $::env(PK_NETLIST) ne ""} {
        set netlist $::env(PK_NETLIST)
    }
    foreach path [dict get $setup lib,$corner] {
        read_liberty $path
    }
    read_verilog $netlist
    link_design [dict get $setup top]

    # PARASITICS
    set spef [dict get $setup spef,$corner]
    set divider /
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /

    # CONSTRAINTS AS SIGN-OFF READS THEM
    # Pin latencies are requests to the tree builder, which sign-off drops on a routed block.
    set ::clock_tree_built 1
    rename ::sta::set_clock_latency_cmd ::sta::reference_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} { reference_clock_latency_cmd $clock $pin {*}$args }
    }
    foreach path [dict get $setup sdc,$mode] {
        uplevel #0 [list source $path]
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # WORST PATH OF EVERY ENDPOINT IN EVERY PATH GROUP
    set channel [open $::env(PK_SLACKS) w]
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1000000000] {
            set pin [$end pin]
            puts $channel [join [list slack $side [$end check_role] [$pin is_top_level_port] \
                [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin] -] \t]
        }
    }
    puts $channel end
    close $channel
}

if {[catch reference message options]} {
    puts stderr "penknife export reference: $message"
    exit [expr {[lrange [dict get $options -errorcode] 0 1] eq {PENKNIFE INPUT} ? 2 : 1}]
}
exit 0
