# Runs the route step's guard on hand-made wires of the tiny design. clk_l is
# the guarded net and n1 the rerouted one. PK_VARIANT picks the start wire of
# n1, its routed wire and what the stand-in router does in each guard round.

source [file join [file dirname [info script]] tiny_design.tcl]
source [file join $::env(PK_TCL_DIR) session.tcl]
source [file join $::env(PK_TCL_DIR) guard.tcl]

make_tracks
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
        }
        default {
            error "unknown variant $::env(PK_VARIANT)"
        }
    }
    guard::prepare $block {clk_l} [dict create]

    lay n1 $routed
    set state [file join [pwd] guard_state.tcl]
    while {![guard::check $block "detailed route"]} {
        puts "PK route obstructions [llength [obstructions]]"
        guard::save $state {}
        guard::restore $block $state
        lay n1 $reroute
    }
    puts "PK held [join [obstructions] ,]"
    guard::release $block
    puts "PK left [llength [obstructions]]"
}
