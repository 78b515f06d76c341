set resume [expr {[info exists ::env(PK_RESUME)] && $::env(PK_RESUME) ne ""}]
set held_db [file join [pwd] guard.odb]
set state_file [file join [pwd] guard_state.tcl]
set fill_count 0 ;# route.tcl's hand_over saves it, and the tiny design has no metal fill
if {$resume} {
    read_db $held_db
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
} else {
    source [file join [file dirname [info script]] tiny_design.tcl]
    make_tracks
}
source [file join $::env(PK_TCL_DIR) session.tcl]
source [file join $::env(PK_TCL_DIR) guard.tcl]

set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]

source [file join [file dirname [info script]] bench_wires.tcl]

# Power strap of a net that no variant routes, as {layer x0 y0 x1 y1} in um
proc strap {box} {
    set net [odb::dbNet_create $::block strap_vdd]
    $net setSpecial
    $net setSigType POWER
    set swire [odb::dbSWire_create $net ROUTED]
    lassign $box layer x0 y0 x1 y1
    odb::dbSBox_create $swire [$::tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
        expr {round($value * $::dbu)}
    }] STRIPE
}

proc obstructions {} {
    set boxes {}
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort -dictionary $boxes]
}

# Extracted cap nodes and resistors of every net, and the block's extraction
# corners
proc parasitics {block} {
    set nodes 0
    set resistors 0
    foreach net [$block getNets] {
        incr nodes [$net getCapNodeCount]
        incr resistors [$net getRSegCount]
    }
    list $nodes $resistors [$block getCornerCount]
}

proc wires {names} {
    lmap name $names {
        expr {[[$::block findNet $name] getWire] eq "NULL" ? "$name none" : "$name wire"}
    }
}

# ROUTE STEP
# The detailed route and the hand-over are those of route.tcl, taken from its
# text, so that its own rule for violations is what runs here.
proc route_proc {name} {
    set channel [open [file join $::env(PK_TCL_DIR) route.tcl]]
    set text [read $channel]
    close $channel
    set start [string first "proc $name " $text]
    if {$start < 0} {
        error "route.tcl has no proc $name"
    }
    for {set end [string first \n $text $start]} {$end >= 0} {set end [string first \n $text $end+1]} {
        set definition [string range $text $start $end]
        if {[info complete $definition]} {
            uplevel #0 $definition
            return
        }
    }
    error "proc $name of route.tcl does not end"
}

# Stand-in detailed router. It lays the session's wires and leaves one
# violation while more than the allowed number of shapes are held.
proc detailed_route {args} {
    lay_all $::session_wires
    set count [llength [$::block getObstructions]]
    set ::violations [expr {$count > $::allowed_shapes ? 1 : 0}]
    puts "PK detailed route: $::violations violation(s), $count obstruction(s)"
}

proc detailed_route_num_drvs {} {
    return $::violations
}

# VARIANTS
# PK_VARIANT picks the guarded and touched nets, the start wires, the wires
# the route lays, and those laid again after each round. clk_l is a clock net
# and guard_net is not. Both lie on Metal3 track 20 (y 8.82 um), crossed by
# Metal2 and Metal4 tracks at x 0.48 (k + 1) um.
set variants {
    counted {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal2 24 6.00 12.00 Metal2 24 8.00 10.00 Metal2 28 5.00 8.82 Metal2 18 5.00 12.00
                Metal2 34 5.00 8.81 Metal4 24 5.00 12.00 Metal4 30 8.82 12.00 Metal4 50.875 5.00 12.00}
        }
        routed {
            n1 {Metal3 21 12.00 13.92 Metal2 24 6.00 12.00
                Metal4 24 5.00 12.00 Metal4 30 8.82 12.00 Metal4 50.875 5.00 12.00 Metal4 40 5.00 12.00}
        }
        reroute {n1 {Metal2 24 6.00 12.00}}
    }
    closer {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 22 12.00 16.80}
        }
        routed {n1 {Metal3 21 12.00 14.88}}
        reroute {n1 {Metal3 22 12.00 16.80}}
    }
    longer {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 21 12.00 13.92}
        }
        routed {n1 {Metal3 22 12.00 16.80}}
        reroute {n1 {Metal3 21 12.00 13.92}}
    }
    band {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
            q {Metal2 24.625 9.00 11.00}
            y {Metal2 32 9.30 11.00}
            b {Via2_XX 14.40 9.30 15.00}
        }
        strap {Metal2 17.66 9.15 17.86 9.45}
        routed {n1 {Metal2 24 6.00 8.82 Metal2 26 9.30 11.00}}
        reroute {n1 {Metal3 12 12.00 16.80}}
    }
    above {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 4.90 40.10}
            n1 {Metal3 12 12.00 16.80}
        }
        routed {n1 {Metal4 40 5.00 12.00}}
        reroute {n1 {Metal3 12 12.00 16.80}}
    }
    unnamed {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routed {n1 {Metal4.x 8.82 12.00 16.80 Metal3 21.5 12.00 16.80}}
        reroute {}
    }
    stubborn {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routed {n1 {Metal3 21 12.00 16.80}}
        reroute {n1 {Metal3 21 12.00 16.80}}
    }
    guarded_pair {
        guarded {clk_l guard_net} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            guard_net {Metal3 22 12.00 16.80}
        }
        routed {guard_net {Metal3 21 12.00 16.80}}
        reroute {}
    }
    named {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal2 24 6.00 12.00}
            q {Metal3 22 10.00 20.00}
            y {Metal3 18 10.00 14.80}
            b {Metal3 21 20.00 22.00}
        }
        routed {
            n1 {Metal2 24 6.00 12.00 Metal2 30 6.00 12.00 Metal3 21 10.00 19.60}
            q {Metal3 22 10.00 12.00}
            b {Metal3 25 20.00 22.00}
        }
        reroute {n1 {Metal2 24 6.00 12.00}}
    }
    clock {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 22 12.00 13.92}
            y {Metal3 18 16.00 17.92}
        }
        routed {
            n1 {Metal3 21 12.00 16.80}
            y {Metal3 19 16.00 20.80}
        }
        reroute {n1 {Metal3 22 12.00 13.92}}
    }
    router {
        guarded {guard_net} touched {n1}
        start {
            guard_net {Metal3 20 9.70 24.90}
            y {Metal3 22 12.00 16.80}
        }
        routed {y {Metal3 21 12.00 16.80}}
        reroute {y {Metal3 22 12.00 16.80}}
    }
    alone {
        guarded {guard_net} touched {n1}
        start {
            guard_net {Metal3 20 9.70 24.90}
            y {Metal3 22 12.00 13.92}
            q {Metal3 21 14.00 24.00}
        }
        routed {
            y {Metal3 22 12.00 16.80}
            q {}
        }
        reroute {}
    }
    crossing {
        guarded {guard_net} touched {n1}
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
            q {Metal3 21 14.00 24.00}
        }
        routed {
            n1 {Metal2 24 6.00 12.00}
            q {}
        }
        reroute {}
    }
}

# GUARD ROUNDS WITH VIOLATIONS
# guard_net gains from y, which the router moved onto the next track, and
# from n1, touched and laid on the next track too, so round 1 holds a
# stretch of each. With both held the stand-in router leaves a violation,
# and with n1's alone it does not. The last session lays y back beside
# guard_net, as the router would with no shape of y held.
if {$::env(PK_VARIANT) eq "untouched_first"} {
    set allowed_shapes 1
    pk::session {
        route_proc route_in_detail
        route_proc hand_over
        if {$resume} {
            set antenna_round [guard::restore $block $state_file]
            guard::use_extraction $::env(PK_RULES) [pwd]
            set session_wires {n1 {Metal3 23 12.00 16.80} y {Metal3 21 18.00 22.80}}
        } else {
            set antenna_round 0
            lay guard_net {Metal3 20 9.70 24.90}
            lay y {Metal3 22 18.00 22.80}
            guard::use_extraction $::env(PK_RULES) [pwd]
            guard::prepare $block {guard_net} [dict create n1 1]
            set session_wires {n1 {Metal3 21 12.00 16.80} y {Metal3 21 18.00 22.80}}
        }
        puts "PK holding [join [obstructions] ,]"
        if {[route_in_detail] == 0} {
            puts "PK after release [join [obstructions] ,]"
            hand_over $antenna_round
        }
        if {![guard::check $block "detailed route"]} {
            puts "PK round [join [obstructions] ,]"
            puts "PK wires [join [wires {n1 y}] ,]"
            hand_over $antenna_round
        }
        guard::release $block
        puts "PK left [llength [obstructions]]"
        if {[llength [guard::unmet]]} {
            puts "PK unmet\n[join [guard::unmet] \n]"
            exit 3
        }
    }
}

# SESSIONS OF THE ROUTE STEP
# These variants go through route.tcl's own detailed route, hand-over and
# resumed start, one session at a time. Every call of the stand-in router
# takes the next route of the variant, counted in routes.txt across sessions.
# A route lays its wires, may stop with DRT-1231 on a pin, and may leave one
# violation at a box in um, which it writes to the report that route asks for.
set session_variants {
    unnamed_cleared {
        guarded {clk_l guard_net} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            guard_net {Metal3 30 9.70 24.90}
            n1 {Metal3 32 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 31 12.00 16.80 Metal4.x 8.82 12.00 16.80 Metal3 21.5 12.00 16.80}}}
            {wires {n1 {Metal3 32 12.00 16.80}}}
        }
    }
    released_acting {
        guarded {guard_net} touched {n1}
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 23 12.00 16.80}} violation {Metal3 14.00 10.00 14.20 10.20}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
        }
    }
    released_away {
        guarded {guard_net} touched {n1}
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 23 12.00 16.80}} violation {Metal3 14.00 10.00 14.20 10.20}}
            {wires {n1 {Metal3 12 12.00 16.80}}}
        }
    }
    unheld_beside_held {
        guarded {guard_net} touched {n1 q}
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 10.00 12.00}
            q {Metal3 12 20.00 24.00}
        }
        routes {
            {wires {n1 {Metal3 21 10.00 12.00} q {Metal3 21 20.00 24.00}}}
            {wires {n1 {Metal3 12 10.00 12.00} q {Metal3 12 20.00 24.00}} violation {Metal3 10.50 10.00 10.70 10.20}}
            {wires {n1 {Metal3 21 10.00 12.00} q {Metal3 22 20.00 24.00}}}
            {wires {q {Metal3 12 20.00 24.00}}}
        }
    }
    second_release {
        guarded {guard_net} touched {n1 q}
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 10.00 12.00}
            q {Metal3 12 20.00 24.00}
        }
        routes {
            {wires {n1 {Metal3 21 10.00 12.00} q {Metal3 21 20.00 24.00}}}
            {wires {n1 {Metal3 12 10.00 12.00} q {Metal3 12 20.00 24.00}} violation {Metal3 10.50 10.00 10.70 10.20}}
            {wires {n1 {Metal3 12 10.00 12.00} q {Metal3 12 20.00 24.00}} violation {Metal3 22.00 10.00 22.20 10.20}}
            {wires {n1 {Metal3 12 10.00 12.00} q {Metal3 12 20.00 24.00}}}
        }
    }
    wire_lost {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 12 12.00 16.80}} pin q_reg/CLK}
            {wires {clk_l {Metal3 20 9.70 24.90} n1 {Metal3 12 12.00 16.80}}}
        }
    }
    wire_lost_unguarded {
        guarded {clk_l} touched {n1}
        start {
            clk_l {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 12 12.00 16.80}} pin u_inv/A}
            {wires {n1 {Metal3 12 12.00 16.80}}}
        }
    }
    give_up_session {
        guarded {guard_net} touched {n1}
        start {
            guard_net {Metal3 20 9.70 24.90}
            n1 {Metal3 12 12.00 16.80}
        }
        routes {
            {wires {n1 {Metal3 21 12.00 16.80}}}
            {wires {n1 {Metal3 21 12.00 16.80}}}
        }
    }
}

# The branch of route.tcl that resumes a session, run as route runs it
proc route_resume {} {
    set channel [open [file join $::env(PK_TCL_DIR) route.tcl]]
    set text [read $channel]
    close $channel
    set start [string first "if \{\$resume\} \{" $text]
    if {$start < 0} {
        error "route.tcl has no resumed branch"
    }
    for {set end [string first \n $text $start]} {$end >= 0} {set end [string first \n $text $end+1]} {
        set command [string range $text $start $end]
        if {[info complete $command]} {
            return [lindex $command 2]
        }
    }
    error "the resumed branch of route.tcl does not end"
}

if {[dict exists $session_variants $::env(PK_VARIANT)]} {
    set variant [dict get $session_variants $::env(PK_VARIANT)]
    set routes [dict get $variant routes]
    set names [lsort -unique [concat [dict keys [dict get $variant start]] [dict get $variant touched]]]

    proc detailed_route {args} {
        set count 0
        if {[file exists routes.txt]} {
            set channel [open routes.txt]
            set count [string trim [read $channel]]
            close $channel
        }
        set channel [open routes.txt w]
        puts $channel [expr {$count + 1}]
        close $channel
        if {$count >= [llength $::routes]} {
            error "the variant has no route $count"
        }
        set route [lindex $::routes $count]
        lay_all [dict get $route wires]
        set held [llength [$::block getObstructions]]
        set ::violations 0
        if {[dict exists $route violation]} {
            set ::violations 1
            set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
            lassign [dict get $route violation] layer x0 y0 x1 y1
            set channel [open $report w]
            puts $channel "violation type: Short"
            puts $channel "\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
            close $channel
        }
        puts "PK detailed route $count: $::violations violation(s), $held obstruction(s)"
        if {[dict exists $route pin]} {
            utl::error DRT 1231 "Pin [dict get $route pin] does not have access point."
        }
    }

    pk::session {
        route_proc route_in_detail
        route_proc hand_over
        guard::use_extraction $::env(PK_RULES) [pwd]
        if {$resume} {
            eval [route_resume]
        } else {
            set antenna_round 0
            lay_all [dict get $variant start]
            set touched [dict create]
            foreach name [dict get $variant touched] {
                dict set touched $name 1
            }
            guard::prepare $block [dict get $variant guarded] $touched
        }
        puts "PK holding [join [obstructions] ,]"
        if {![route_in_detail]} {
            puts "PK after release [join [obstructions] ,]"
            hand_over $antenna_round
        }
        if {![guard::check $block "detailed route"]} {
            puts "PK round [join [obstructions] ,]"
            puts "PK wires [join [wires $names] ,]"
            hand_over $antenna_round
        }
        guard::release $block
        puts "PK left [llength [obstructions]]"
        if {[llength [guard::unmet]]} {
            puts "PK unmet\n[join [guard::unmet] \n]"
            exit 3
        }
    }
}

# ONE SESSION
# Every round is laid in the same session here, since no real router runs
# that would keep its first view of the block.
pk::session {
    if {![dict exists $variants $::env(PK_VARIANT)]} {
        error "unknown variant $::env(PK_VARIANT)"
    }
    set variant [dict get $variants $::env(PK_VARIANT)]
    set names [lsort -unique [concat [dict keys [dict get $variant start]] [dict keys [dict get $variant routed]]]]
    lay_all [dict get $variant start]
    if {[dict exists $variant strap]} {
        strap [dict get $variant strap]
    }
    write_db [file join [pwd] start.odb]
    guard::use_extraction $::env(PK_RULES) [pwd]
    set touched [dict create]
    foreach name [dict get $variant touched] {
        dict set touched $name 1
    }
    guard::prepare $block [dict get $variant guarded] $touched
    puts "PK parasitics after prepare [parasitics $block]"

    lay_all [dict get $variant routed]
    write_db [file join [pwd] routed.odb]
    set state [file join [pwd] guard_state.tcl]
    set rounds 0
    while {![guard::check $block "detailed route"]} {
        incr rounds
        puts "PK round $rounds obstructions [llength [obstructions]]"
        puts "PK holding [join [obstructions] ,]"
        puts "PK wires [join [wires $names] ,]"
        guard::save $state {}
        write_db [file join [pwd] guard.odb]
        guard::restore $block $state
        lay_all [dict get $variant reroute]
    }
    puts "PK parasitics after check [parasitics $block]"
    puts "PK held [join [obstructions] ,]"
    guard::release $block
    puts "PK left [llength [obstructions]]"
    if {[llength [guard::unmet]]} {
        puts "PK unmet\n[join [guard::unmet] \n]"
        exit 3
    }

    # SAVED DATABASES
    write_db [file join [pwd] result.odb]
    foreach file {guard.odb result.odb} {
        if {![file exists $file]} { continue }
        set saved [odb::dbDatabase_create]
        odb::read_db $saved $file
        puts "PK parasitics in $file [parasitics [[$saved getChip] getBlock]]"
        odb::dbDatabase_destroy $saved
    }
}
