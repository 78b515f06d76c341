# Runs the route step's guard on hand-made wires of the tiny design. clk_l is
# the guarded net and n1 the rerouted one. PK_VARIANT picks the start wire of
# n1, its routed wire and what the stand-in router does in each guard round.

# With PK_RESUME set, the bench goes on from the database and guard state that
# the last session handed over, as the route step's next session would.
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
set metal3 [$tech findLayer Metal3]
lassign [[$block findTrackGrid $metal3] getGridPatternY 0] origin - step
set encoder [odb::dbWireEncoder]

# TRACKS AND WIRES
# Tracks are counted from the grid's origin, and x is in um.
proc track {index} {
    expr {$::origin + $index * $::step}
}

proc lay {name pieces} {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $::encoder begin $wire
    foreach {index x0 x1} $pieces {
        $::encoder newPath $::metal3 ROUTED
        $::encoder addPoint [expr {round($x0 * $::dbu)}] [track $index]
        $::encoder addPoint [expr {round($x1 * $::dbu)}] [track $index]
    }
    $::encoder end
}

proc obstructions {} {
    set boxes {}
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return $boxes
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

# Stand-in detailed router. It lays n1 as the session's route says and
# reports one violation while any obstruction is in the block.
proc detailed_route {args} {
    lay n1 $::session_route
    set ::violations [expr {[llength [$::block getObstructions]] ? 1 : 0}]
    puts "PK detailed route: $::violations violation(s), [llength [$::block getObstructions]] obstruction(s)"
}

proc detailed_route_num_drvs {} {
    return $::violations
}

# GUARD ROUNDS WITH VIOLATIONS
# n1 starts on track 22 (1.92 um) and is routed on track 21 (4.80 um), so round
# 1 holds its stretch. With the stretch held the router takes track 23, three
# tracks up, and leaves a violation. The last session, without held shapes,
# lays n1 back on track 21.
if {$::env(PK_VARIANT) eq "violation"} {
    pk::session {
        route_proc route_in_detail
        route_proc hand_over
        if {$resume} {
            set antenna_round [guard::restore $block $state_file]
            if {[guard::holding]} {
                set session_route {23 12.0 16.8}
            } else {
                set session_route {21 12.0 16.8}
            }
        } else {
            set antenna_round 0
            lay clk_l {20 9.6 24.96}
            lay n1 {22 12.0 13.92}
            guard::prepare $block {clk_l} [dict create n1 1]
            set session_route {21 12.0 16.8}
        }
        if {[route_in_detail] == 0} {
            hand_over $antenna_round
        }
        if {![guard::check $block "detailed route"]} {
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

pk::session {
    lay clk_l {20 9.6 24.96}
    switch -- $::env(PK_VARIANT) {
        kept {
            lay n1 {21 12.0 16.8}
            set routed {21 12.0 16.8}
            set reroute {}
        }
        moved {
            lay n1 {22 12.0 16.8}
            set routed {21 12.0 16.8}
            set reroute {22 12.0 16.8}
        }
        farther {
            lay n1 {21 12.0 16.8}
            set routed {22 12.0 16.8}
            set reroute {}
        }
        cleared {
            lay n1 {22 12.0 13.92}
            set routed {21 12.0 16.8}
            set reroute {22 12.0 13.92}
        }
        second {
            lay n1 {17 8.64 12.48}
            set routed {18 8.64 12.48}
            set reroute {17 8.64 12.48}
        }
        third {
            lay n1 {23 12.0 16.8}
            set routed {17 12.0 16.8 23 12.0 16.8}
            set reroute {}
        }
        stubborn {
            lay n1 {23 12.0 16.8}
            set routed {21 12.0 13.92 22 12.96 15.84 22 14.88 16.8}
            set reroute $routed
            set later {22 12.96 15.84 22 14.88 16.8}
        }
        default {
            error "unknown variant $::env(PK_VARIANT)"
        }
    }
    guard::prepare $block {clk_l} [dict create n1 1]

    lay n1 $routed
    set state [file join [pwd] guard_state.tcl]
    while {![guard::check $block "detailed route"]} {
        puts "PK route obstructions [llength [obstructions]]"
        puts "PK holding [join [obstructions] ,]"
        guard::save $state {}
        guard::restore $block $state
        lay n1 $reroute
    }
    puts "PK held [join [obstructions] ,]"
    guard::release $block
    puts "PK left [llength [obstructions]]"

    # GUARD GIVEN UP
    # A later check on another route, as after an antenna round, and the end
    # of the route step
    if {$::env(PK_VARIANT) eq "stubborn"} {
        lay n1 $later
        puts "PK later check [guard::check $block {antenna round 1}]"
        puts "PK held after later check [llength [obstructions]]"
        puts "PK unmet\n[join [guard::unmet] \n]"
        exit 3
    }
}
