source [file join [file dirname [file normalize [info script]]] bench_wires.tcl]

# CASES
# PK_VARIANT picks the start wires, the routes that the stand-in detailed
# router lays call by call, and the antenna violations that check_antennas
# finds after each number of repair_antennas calls. Every count is kept in
# PK_BENCH_DIR, so it runs on across the sessions of one route. guard_net and
# clk_l lie on Metal3 track 20 (y 8.82 um), and touched n1 starts on track 12.
set variants {
    antenna_not_reduced {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 12 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
        }
        antennas {3 2 2 0}
    }
    antenna_reduced {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 12 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
        }
        antennas {3 2 1 0}
    }
    antenna_release_not_reduced {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}} violation {Metal3 14.00 10.00 14.20 10.20}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
        }
        antennas {3 3 0}
    }
    unnamed_gain {
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal4.x 8.82 12.00 16.80 Metal3 21.5 12.00 16.80}}}
        }
        antennas {0}
    }
    wire_lost {
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 12 12.00 16.80}} pin q_reg/CLK}
            {wires {clk_l {Metal3 20 9.70 24.90} n1 {Metal3 12 12.00 16.80}}}
        }
        antennas {0}
    }
    unnamed_gain_wire_lost {
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 12 12.00 16.80}} pin q_reg/CLK}
            {wires {clk_l {Metal3 20 9.70 24.90} n1 {Metal4.x 8.82 12.00 16.80 Metal3 21.5 12.00 16.80}}}
        }
        antennas {0}
    }
    given_up {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
        }
        antennas {0}
    }
}
if {![dict exists $variants $::env(PK_VARIANT)]} {
    error "unknown variant $::env(PK_VARIANT)"
}
set variant [dict get $variants $::env(PK_VARIANT)]

proc counter {name} {
    set path [file join $::env(PK_BENCH_DIR) $name.txt]
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set count [string trim [read $channel]]
    close $channel
    return $count
}

proc count_up {name} {
    set count [counter $name]
    set channel [open [file join $::env(PK_BENCH_DIR) $name.txt] w]
    puts $channel [expr {$count + 1}]
    close $channel
    return $count
}

# START DATABASE
# The placed tiny design with the start wires and a global route guide on
# every net that the case lays, saved as the start and as the applied block.
if {$::env(PK_BENCH_STEP) eq "prepare"} {
    source [file join [file dirname [file normalize [info script]]] tiny_design.tcl]
    make_tracks
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    set routed_names {}
    foreach route [dict get $variant routes] {
        lappend routed_names {*}[dict keys [dict get $route wires]]
    }
    lay_all [dict get $variant start]
    set layer [$tech findLayer Metal3]
    foreach name [lsort -unique [concat [dict keys [dict get $variant start]] $routed_names]] {
        odb::dbGuide_create [$block findNet $name] $layer $layer [odb::new_Rect 0 0 [expr {60 * $dbu}] [expr {37 * $dbu}]] 0
    }
    write_db [file join $::env(PK_BENCH_DIR) start.odb]
    write_db [file join $::env(PK_BENCH_DIR) applied.odb]
    exit 0
}

# STAND-INS
# The route session runs route.tcl itself. Only the router, the global
# route and the antenna commands are played by the bench.
proc global_route {args} {
    puts "PK global_route $args"
}

proc detailed_route {args} {
    set block [ord::get_db_block]
    set ::block $block
    set ::tech [[ord::get_db] getTech]
    set ::dbu [$block getDbUnitsPerMicron]
    if {![info exists ::encoder]} {
        set ::encoder [odb::dbWireEncoder]
    }
    set routes [dict get $::variant routes]
    set count [count_up routes]
    if {$count >= [llength $routes]} {
        error "the variant has no route $count"
    }
    set route [lindex $routes $count]
    lay_all [dict get $route wires]
    set held [llength [$block getObstructions]]
    set ::drc_left 0
    if {[dict exists $route violation]} {
        set ::drc_left 1
        set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
        lassign [dict get $route violation] layer x0 y0 x1 y1
        set channel [open $report w]
        puts $channel "violation type: Short"
        puts $channel "\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
        close $channel
    }
    puts "PK detailed route $count: $::drc_left violation(s), $held obstruction(s)"
    if {[dict exists $route pin]} {
        utl::error DRT 1231 "Pin [dict get $route pin] does not have access point."
    }
}

proc detailed_route_num_drvs {} {
    return $::drc_left
}

proc check_antennas {args} {
    set repairs [counter repairs]
    set counts [dict get $::variant antennas]
    if {$repairs >= [llength $counts]} {
        error "the variant has no antenna count after $repairs repairs"
    }
    set count [lindex $counts $repairs]
    puts "PK check_antennas after $repairs repair(s): $count"
    return $count
}

proc repair_antennas {args} {
    puts "PK repair_antennas [expr {[count_up repairs] + 1}]"
}

proc design_is_routed {args} {
    return 1
}

source $::env(PK_ROUTE_SCRIPT)
