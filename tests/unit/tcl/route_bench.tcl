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
    pair_beside {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
        }
        antennas {0}
    }
    pair_beside_antennas_reduced {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
        }
        antennas {2 1 0}
    }
    pair_beside_antennas_not_reduced {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
        }
        antennas {2 2}
    }
    dont_touch_first_pins {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 12 12.00 16.80}}}
        }
        antennas {0}
        guided {tie_lo tie_hi}
        dont_touch_nets {tie_lo}
        first_pins {spare_ff_0/D tie_lo spare_ff_0/RESET_B tie_hi}
    }
    metal_fill {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 33 12.00 16.80}}}
        }
        antennas {0}
        fill 1
    }
    metal_fill_guard_round {
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 33 12.00 16.80}}}
        }
        antennas {0}
        fill 1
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

# METAL FILL
# A fill shape must keep the kit's filler space (MnFil.c, TMnFil.c) to every
# shape of its own layer that is not fill. Each wire and via shape of a net,
# special wires included, is compared with every fill box of its layer.
set fill_space {Metal1 0.42 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.00 TopMetal2 3.00}

proc via_boxes {via x0 y0} {
    set bbox [$via getBBox]
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
        lappend boxes [list [$layer getName] [expr {$x0 - [$bbox xMin] + [$box xMin]}] \
            [expr {$y0 - [$bbox yMin] + [$box yMin]}] [expr {$x0 - [$bbox xMin] + [$box xMax]}] \
            [expr {$y0 - [$bbox yMin] + [$box yMax]}]]
    }
    return $boxes
}

proc shape_boxes {shape layer} {
    if {![$shape isVia]} {
        return [list [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[catch {$shape getBlockVia} block_via] ? [$shape getVia] : $block_via}]
    }
    return [via_boxes $via [$shape xMin] [$shape yMin]]
}

proc net_boxes {block} {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach item [shape_boxes $box [$box getTechLayer]] {
                    lappend boxes [list [$net getName] {*}$item]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                foreach item [shape_boxes [$shape cget -shape] [$shape cget -layer]] {
                    lappend boxes [list [$net getName] {*}$item]
                }
            }
        }
    }
    return $boxes
}

# Prints the fill count of every layer and one line for each fill box nearer
# than the filler space to a net shape, and returns the number of such lines
proc check_fill {block} {
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create]
    set fills [dict create]
    foreach fill [$block getFills] {
        set name [[$fill getTechLayer] getName]
        set rect [$fill getRect]
        dict incr counts $name
        dict lappend fills $name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    dict for {name count} $counts {
        puts "PK fills $name $count"
    }
    set near 0
    foreach item [net_boxes $block] {
        lassign $item net name x0 y0 x1 y1
        if {![dict exists $fills $name]} { continue }
        set space [expr {round([dict get $::fill_space $name] * $dbu)}]
        foreach box [dict get $fills $name] {
            lassign $box fx0 fy0 fx1 fy1
            set dx [expr {max(0, max($fx0 - $x1, $x0 - $fx1))}]
            set dy [expr {max(0, max($fy0 - $y1, $y0 - $fy1))}]
            set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
            if {$distance >= $space} { continue }
            set kind [expr {$distance == 0 ? "overlaps or touches" : "is [format %.3f [expr {$distance / $dbu}]] um from"}]
            puts "PK fill near net: $name fill ($fx0 $fy0 $fx1 $fy1) $kind $net ($x0 $y0 $x1 $y1)"
            incr near
        }
    }
    return $near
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
# every net that the case lays or names as guided, saved as the start and as
# the applied block.
if {$::env(PK_BENCH_STEP) eq "prepare"} {
    source [file join [file dirname [file normalize [info script]]] tiny_design.tcl]
    make_tracks
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    set routed_names {}
    foreach route [dict get $variant routes] {
        lappend routed_names {*}[dict keys [dict get $route wires]]
    }
    set guided {}
    if {[dict exists $variant guided]} {
        set guided [dict get $variant guided]
    }
    lay_all [dict get $variant start]
    set layer [$tech findLayer Metal3]
    foreach name [lsort -unique [concat [dict keys [dict get $variant start]] $routed_names $guided]] {
        odb::dbGuide_create [$block findNet $name] $layer $layer [odb::new_Rect 0 0 [expr {60 * $dbu}] [expr {37 * $dbu}]] 0
    }
    # The start gets its density fill last, as the flow lays it after routing
    if {[dict exists $variant fill]} {
        density_fill -rules $::env(PK_FILL_RULES)
        if {![llength [$block getFills]]} {
            error "density_fill laid no fill"
        }
    }
    if {[dict exists $variant dont_touch_nets]} {
        foreach name [dict get $variant dont_touch_nets] {
            [$block findNet $name] setDoNotTouch 1
        }
    }
    write_db [file join $::env(PK_BENCH_DIR) start.odb]

    # APPLIED DATABASE
    # A case with first pins has its change list applied by the change-list
    # package. OpenDB lists the pin connected last first on its net, and route
    # takes the first pin of each touched net off it, so the named pins are
    # connected again at the end and then checked.
    if {[dict exists $variant first_pins]} {
        lappend auto_path $::env(PK_TCL_DIR)
        package require penknife
        pk::configure -mode apply -spare_pattern spare_* -clock_nets {clk clk_l}
        source [file join $::env(PK_BENCH_DIR) changes.tcl]
        foreach {pin name} [dict get $variant first_pins] {
            set iterm [$block findITerm $pin]
            set inst [$iterm getInst]
            set net [$block findNet $name]
            set flags [list [$inst isDoNotTouch] [$net isDoNotTouch]]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch [lindex $flags 0]
            $net setDoNotTouch [lindex $flags 1]
        }
        foreach {pin name} [dict get $variant first_pins] {
            set first [lindex [[$block findNet $name] getITerms] 0]
            set first_name [[$first getInst] getName]/[[$first getMTerm] getName]
            if {$first_name ne $pin} {
                error "the first pin of $name is $first_name, not $pin"
            }
            puts "PK first pin of $name: $pin"
        }
    }
    write_db [file join $::env(PK_BENCH_DIR) applied.odb]

    # FILL UNDER THE ROUTE
    # The first route is laid over the saved start and the fill is checked
    # against it, which shows that the case puts a new wire where fill stands.
    # Nothing is saved after this.
    if {[dict exists $variant fill]} {
        lay_all [dict get [lindex [dict get $variant routes] 0] wires]
        puts "PK fill near the first route: [check_fill $block]"
    }
    exit 0
}

# FILL CHECK
if {$::env(PK_BENCH_STEP) eq "fill"} {
    read_db $::env(PK_BENCH_DB)
    puts "PK fill near net shapes: [check_fill [ord::get_db_block]]"
    exit 0
}

# FLAGS
# dont_touch flags, pins and held shapes of a saved block, fill left out
if {$::env(PK_BENCH_STEP) eq "flags"} {
    read_db $::env(PK_BENCH_DB)
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
        puts "PK inst [$inst getName] dont_touch [$inst isDoNotTouch]"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                puts "PK pin [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
            }
        }
    }
    foreach net [$block getNets] {
        puts "PK net [$net getName] dont_touch [$net isDoNotTouch]"
    }
    puts "PK obstructions [llength [$block getObstructions]]"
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
    puts "PK fill seen by detailed route $count: [llength [$block getFills]]"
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
