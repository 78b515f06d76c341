namespace eval guard {
    variable slack_limit 0.020
    variable reach 2  ;# tracks on either side
    variable rounds 3
    variable start_runs [dict create]
    variable guarded {}
    variable steps [dict create]
    variable held {}
    variable open [dict create]
    variable round {{} 0}
    variable unmet {}  ;# pairs left when the guard was given up
}

# GUARDED NETS

proc guard::table_lines {path header} {
    if {![file isfile $path] || ![file readable $path]} {
        pk::input_error "$path can't be read"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    if {[lindex $lines 0] ne [join $header \t]} {
        pk::input_error "$path:1: header is not [join $header { }]"
    }
    return [lrange $lines 1 end]
}

# Nets with a pin under the slack limit in any row of the export's timing tables
proc guard::export_nets {export top modes corners} {
    variable slack_limit
    set path [file join $export design.tsv]
    set number 1
    set design_top ""
    foreach line [table_lines $path {key value}] {
        incr number
        lassign [split $line \t] key value
        if {$key eq "top"} {
            set design_top $value
        }
    }
    if {$design_top ne $top} {
        pk::input_error "$path: top is \"$design_top\", the setup says $top"
    }

    set pins [dict create]
    foreach mode $modes {
        foreach corner $corners {
            set path [file join $export timing_${mode}_$corner.tsv]
            set number 1
            foreach line [table_lines $path {pin group rf minmax arrival slew required slack}] {
                incr number
                set fields [split $line \t]
                if {[llength $fields] != 8} {
                    pk::input_error "$path:$number: [llength $fields] fields, not 8"
                }
                set slack [lindex $fields 7]
                if {$slack eq "-"} { continue }
                if {![string is double -strict $slack]} {
                    pk::input_error "$path:$number: slack \"$slack\" is not a number"
                }
                if {$slack < $slack_limit} {
                    dict set pins [lindex $fields 0] 1
                }
            }
        }
    }

    set path [file join $export pins.tsv]
    set names [dict create]
    set number 1
    foreach line [table_lines $path {pin instance net direction x y}] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            pk::input_error "$path:$number: [llength $fields] fields, not 6"
        }
        lassign $fields pin - net
        if {[dict exists $pins $pin]} {
            dict unset pins $pin
            if {$net ne "-"} {
                dict set names $net 1
            }
        }
    }
    if {[dict size $pins]} {
        pk::input_error "$path has no row for [lindex [dict keys $pins] 0], a pin of the timing tables"
    }
    return [lsort [dict keys $names]]
}

# WIRE SEGMENTS

# Track step of each routing layer across its preferred direction
proc guard::track_steps {block} {
    set steps [dict create]
    foreach layer [[[$block getDataBase] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} { continue }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { continue }
        switch -- [$layer getDirection] {
            VERTICAL {
                if {![$grid getNumGridPatternsX]} { continue }
                dict set steps [$layer getName] [list x [lindex [$grid getGridPatternX 0] 2] [$layer getWidth]]
            }
            HORIZONTAL {
                if {![$grid getNumGridPatternsY]} { continue }
                dict set steps [$layer getName] [list y [lindex [$grid getGridPatternY 0] 2] [$layer getWidth]]
            }
        }
    }
    if {![dict size $steps]} {
        error "the database has no routing tracks"
    }
    return $steps
}

# Straight pieces of a wire in their layer's preferred direction, as
# {layer across lo hi}: the centre line's track coordinate and its extent.
proc guard::segments {wire} {
    variable steps
    variable iterator
    variable wire_path
    variable shape
    set result {}
    $iterator begin $wire
    while {[$iterator getNextPath $wire_path]} {
        set point [$wire_path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$iterator getNextShape $shape]} {
            set point [$shape cget -point]
            set next_x [$point getX]
            set next_y [$point getY]
            if {[[$shape cget -shape] isSegment]} {
                set layer [[$shape cget -layer] getName]
                if {[dict exists $steps $layer]} {
                    if {[lindex [dict get $steps $layer] 0] eq "x"} {
                        if {$x == $next_x && $y != $next_y} {
                            lappend result [list $layer $x {*}[lsort -integer [list $y $next_y]]]
                        }
                    } elseif {$y == $next_y && $x != $next_x} {
                        lappend result [list $layer $y {*}[lsort -integer [list $x $next_x]]]
                    }
                }
            }
            set x $next_x
            set y $next_y
        }
    }
    return $result
}

# RUNS BESIDE GUARDED NETS

# Every stretch where a net that is not guarded runs within two tracks of a
# guarded net. Result: pair {guarded other} -> list of {layer across side lo hi}.
proc guard::stretches {block} {
    variable guarded
    variable steps
    variable reach
    set index [dict create]
    set names [dict create]
    foreach net $guarded {
        dict set names [$net getName] 1
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        foreach segment [segments $wire] {
            lassign $segment layer across lo hi
            dict lappend index "$layer $across" [list $lo $hi [$net getName]]
        }
    }

    set result [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $names [$net getName]]} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        foreach segment [segments $wire] {
            lassign $segment layer across lo hi
            set step [lindex [dict get $steps $layer] 1]
            set sides {}
            for {set k 1} {$k <= $reach} {incr k} {
                lappend sides [expr {$across - $k * $step}] [expr {$across + $k * $step}]
            }
            foreach side $sides {
                if {![dict exists $index "$layer $side"]} { continue }
                foreach entry [dict get $index "$layer $side"] {
                    lassign $entry guarded_lo guarded_hi name
                    set start [expr {max($lo, $guarded_lo)}]
                    set end [expr {min($hi, $guarded_hi)}]
                    if {$end > $start} {
                        dict lappend result [list $name [$net getName]] [list $layer $across $side $start $end]
                    }
                }
            }
        }
    }
    return $result
}

# Summed run in database units, counting a stretch of track once
proc guard::run_length {stretches} {
    set total 0
    set groups [dict create]
    foreach stretch $stretches {
        lassign $stretch layer across side start end
        dict lappend groups "$layer $across $side" [list $start $end]
    }
    dict for {key intervals} $groups {
        set reach ""
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval start end
            if {$reach eq "" || $start > $reach} {
                incr total [expr {$end - $start}]
                set reach $end
            } elseif {$end > $reach} {
                incr total [expr {$end - $reach}]
                set reach $end
            }
        }
    }
    return $total
}

# Stretches on the track right beside the guarded one
proc guard::next_track {stretches} {
    variable steps
    set result {}
    foreach stretch $stretches {
        lassign $stretch layer across side
        if {abs($across - $side) == [lindex [dict get $steps $layer] 1]} {
            lappend result $stretch
        }
    }
    return $result
}

proc guard::microns {block length} {
    format %.2f [expr {double($length) / [$block getDefUnits]}]
}

# SETUP AND START RUNS

# Called on the applied database before any wire is destroyed, so the runs
# measured here are those of the start.
proc guard::prepare {block names touched} {
    variable guarded
    variable steps
    variable start_runs
    variable iterator [odb::dbWirePathItr]
    variable wire_path [odb::dbWirePath]
    variable shape [odb::dbWirePathShape]
    set steps [track_steps $block]

    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [pk::unescape [$net getName]] $net
    }
    set guarded {}
    set left_out 0
    foreach name $names {
        if {[dict exists $touched $name]} {
            incr left_out
            continue
        }
        if {![dict exists $nets $name]} {
            pk::input_error "the export names net $name, which the database does not have, so it is not an export of this block's start"
        }
        set net [dict get $nets $name]
        if {[$net getSigType] in {POWER GROUND}} { continue }
        lappend guarded $net
    }
    puts "Guard: [llength $guarded] guarded nets, $left_out touched net(s) with a pin under the limit left out"

    set start_runs [dict create]
    dict for {pair stretches} [stretches $block] {
        dict set start_runs $pair [list [run_length $stretches] [run_length [next_track $stretches]]]
    }
    puts "Guard: [dict size $start_runs] pair(s) of a guarded net and another net run side by side in the start"
}

# CHECK AND REROUTE

# Pairs whose run now exceeds the start's: pair -> {start now stretches}
proc guard::excess {all} {
    variable start_runs
    set result [dict create]
    dict for {pair stretches} $all {
        set run [run_length $stretches]
        set near [run_length [next_track $stretches]]
        lassign {0 0} start start_near
        if {[dict exists $start_runs $pair]} {
            lassign [dict get $start_runs $pair] start start_near
        }
        # A run that moves onto the next track couples more at the same length.
        if {$run > $start || $near > $start_near} {
            dict set result $pair [list $start $run $stretches]
        }
    }
    return $result
}

proc guard::pair_text {block pair start run} {
    lassign $pair guarded other
    return "[pk::unescape $guarded] beside [pk::unescape $other]: [microns $block $start] um in the start, [microns $block $run] um routed"
}

# Check after a detailed route. Where pairs exceed, their stretches beside
# guarded nets are held and the offending nets lose their wires, and the
# caller must route again in a fresh session, because the detailed router
# keeps its first view of the block and ignores obstructions added later.
# Returns 1 when no pair exceeds, 0 when a round was prepared.
proc guard::check {block stage} {
    variable rounds
    variable steps
    variable held
    variable open
    variable round
    variable unmet
    if {[llength $unmet]} {
        # Given up: no more rounds, but the pairs left are measured on this
        # route, so that the report names what the result really has.
        set lines {}
        dict for {pair entry} [excess [stretches $block]] {
            lassign $entry start run
            lappend lines "  [pair_text $block $pair $start $run]"
        }
        set unmet [concat [lrange $unmet 0 0] $lines]
        puts "Guard after $stage: given up, [llength $lines] pair(s) beyond their start run, no round made"
        foreach line $lines {
            puts $line
        }
        return 1
    }
    if {$stage ne [lindex $round 0]} {
        set round [list $stage 0]
        set open [dict create]
    }
    set number [lindex $round 1]

    set all [stretches $block]
    set excess [excess $all]
    dict for {pair start} $open {
        if {![dict exists $excess $pair]} {
            set run 0
            if {[dict exists $all $pair]} {
                set run [run_length [dict get $all $pair]]
            }
            puts "Guard: [pair_text $block $pair $start $run], cleared in round $number"
            dict unset open $pair
        }
    }
    dict for {pair entry} $excess {
        lassign $entry start run
        if {![dict exists $open $pair]} {
            puts "Guard: [pair_text $block $pair $start $run], found after $stage[expr {$number ? " round $number" : ""}]"
        } else {
            puts "Guard: [pair_text $block $pair $start $run], still beyond after round $number"
        }
        dict set open $pair $start
    }
    if {![dict size $excess]} {
        puts "Guard after $stage: no pair beyond its start run[expr {$number ? " after $number round(s)" : ""}]"
        return 1
    }
    if {$number == $rounds} {
        set lines {}
        dict for {pair entry} $excess {
            lassign $entry start run
            lappend lines "  [pair_text $block $pair $start $run]"
        }
        give_up $block "[dict size $excess] pair(s) still run beyond their start run after $rounds guard rounds ($stage)" $lines
        return 1
    }

    set tech [[$block getDataBase] getTech]
    set nets [dict create]
    set count 0
    dict for {pair entry} $excess {
        lassign $entry start run stretches
        dict set nets [lindex $pair 1] 1
        foreach stretch $stretches {
            lassign $stretch layer across side lo hi
            lassign [dict get $steps $layer] axis step width
            set half [expr {$width / 2}]
            if {$axis eq "x"} {
                set box [list [expr {$across - $half}] [expr {$lo - $half}] [expr {$across + $half}] [expr {$hi + $half}]]
            } else {
                set box [list [expr {$lo - $half}] [expr {$across - $half}] [expr {$hi + $half}] [expr {$across + $half}]]
            }
            odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
            lappend held [list $layer {*}$box]
            incr count
        }
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr number
    set round [list $stage $number]
    puts "Guard round $number after $stage: $count stretch(es) held, [join [lmap name [dict keys $nets] {pk::unescape $name}] {, }] routed again"
    return 0
}

# A guard that can't be met is given up rather than failing the route: the
# held shapes go, and the pairs left are named when route ends (code 3).
proc guard::give_up {block reason lines} {
    variable unmet
    set unmet [concat [list "$reason:"] $lines]
    puts "Guard given up: $reason"
    foreach line $lines {
        puts $line
    }
    release $block
}

proc guard::holding {} {
    variable held
    return [llength $held]
}

proc guard::unmet {} {
    variable unmet
    return $unmet
}

# Pairs of the last check that were not cleared
proc guard::open_lines {block} {
    variable open
    set lines {}
    set all [stretches $block]
    dict for {pair start} $open {
        set run 0
        if {[dict exists $all $pair]} {
            set run [run_length [dict get $all $pair]]
        }
        lappend lines "  [pair_text $block $pair $start $run]"
    }
    return $lines
}

# STATE BETWEEN SESSIONS

proc guard::save {path extra} {
    variable guarded
    variable start_runs
    variable held
    variable open
    variable round
    variable unmet
    set state [dict create guarded [lmap net $guarded {$net getName}] start_runs $start_runs \
        held $held open $open round $round unmet $unmet extra $extra]
    set channel [open $path w]
    puts $channel $state
    close $channel
}

# Returns the caller's extra state
proc guard::restore {block file} {
    variable guarded
    variable steps
    variable start_runs
    variable held
    variable open
    variable round
    variable iterator [odb::dbWirePathItr]
    variable wire_path [odb::dbWirePath]
    variable shape [odb::dbWirePathShape]
    set channel [open $file]
    set state [read $channel]
    close $channel
    set steps [track_steps $block]
    set guarded [lmap name [dict get $state guarded] {$block findNet $name}]
    set start_runs [dict get $state start_runs]
    set held [dict get $state held]
    set open [dict get $state open]
    set round [dict get $state round]
    variable unmet [dict get $state unmet]
    return [dict get $state extra]
}

# Held shapes go before fill and the results are written
proc guard::release {block} {
    variable held
    set boxes [dict create]
    foreach box $held {
        dict set boxes $box 1
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $key]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed != [llength $held]} {
        error "[llength $held] held stretch(es) were placed but $removed found to remove"
    }
    puts "Guard: $removed held stretch(es) removed"
    set held {}
}
