namespace eval guard {
    variable slack_limit 0.020
    variable reach 2  ;# tracks on either side
    variable band_tracks 15  ;# crossing-layer tracks held on either side of a crossing
    variable rounds 3
    variable start_runs [dict create]
    variable guarded {}
    variable steps [dict create]
    variable held {}
    variable open [dict create]
    variable round {{} 0}
    variable unmet {}  ;# pairs left when the guard was given up
    variable touched [dict create]
    variable owners [dict create]  ;# held shape -> net it was held for
    variable released [dict create]  ;# nets whose held shapes left a violation
    variable near_released 0  ;# a release near violations since the last check
    variable unheld {}  ;# what acts unheld in the last check: {after pairs gains lines}
    variable lost [dict create]  ;# guarded net -> pin whose DRT-1231 cost it its wire
    variable start_crossings [dict create]
    variable neighbours [dict create]
    variable rules ""
    variable work ""
    variable start_capacitance [dict create]
    variable enabled 1
    variable script_dir [file dirname [file normalize [info script]]]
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

# Axis, track step, default width and track origin of each routing layer
proc guard::track_steps {block} {
    set steps [dict create]
    foreach layer [[[$block getDataBase] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} { continue }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { continue }
        switch -- [$layer getDirection] {
            VERTICAL {
                if {![$grid getNumGridPatternsX]} { continue }
                lassign [$grid getGridPatternX 0] origin - step
                dict set steps [$layer getName] [list x $step [$layer getWidth] $origin]
            }
            HORIZONTAL {
                if {![$grid getNumGridPatternsY]} { continue }
                lassign [$grid getGridPatternY 0] origin - step
                dict set steps [$layer getName] [list y $step [$layer getWidth] $origin]
            }
        }
    }
    if {![dict size $steps]} {
        error "the database has no routing tracks"
    }
    return $steps
}

# Routing layers with tracks directly above and below each one
proc guard::layer_neighbours {block steps} {
    set levels [dict create]
    foreach layer [[[$block getDataBase] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [dict exists $steps [$layer getName]]} {
            dict set levels [$layer getRoutingLevel] [$layer getName]
        }
    }
    set result [dict create]
    dict for {level name} $levels {
        set list {}
        foreach other [list [expr {$level - 1}] [expr {$level + 1}]] {
            if {[dict exists $levels $other]} {
                lappend list [dict get $levels $other]
            }
        }
        dict set result $name $list
    }
    return $result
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
# guarded net, and every point where it crosses one on the layer above or below.
# Result: {runs crossings}, each a dict from pair {guarded other} to a list,
# of {layer across side lo hi} for runs and of {layer across lo hi
# guarded_layer guarded_across guarded_lo guarded_hi} for crossings.
proc guard::measure {block} {
    variable guarded
    variable steps
    variable reach
    variable neighbours
    set bin [expr {20 * [$block getDefUnits]}]
    set index [dict create]
    set crossing_index [dict create]
    set names [dict create]
    foreach net $guarded {
        dict set names [$net getName] 1
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        foreach segment [segments $wire] {
            lassign $segment layer across lo hi
            dict lappend index "$layer $across" [list $lo $hi [$net getName]]
            dict lappend crossing_index "$layer [expr {$across / $bin}]" [list $across $lo $hi [$net getName]]
        }
    }

    set runs [dict create]
    set crossings [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $names [$net getName]]} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set seen [dict create]
        foreach segment [segments $wire] {
            lassign $segment layer across lo hi
            lassign [dict get $steps $layer] axis step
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
                        dict lappend runs [list $name [$net getName]] [list $layer $across $side $start $end]
                    }
                }
            }

            # CROSSINGS
            foreach other [dict get $neighbours $layer] {
                if {[lindex [dict get $steps $other] 0] eq $axis} { continue }
                for {set key [expr {$lo / $bin}]} {$key <= $hi / $bin} {incr key} {
                    if {![dict exists $crossing_index "$other $key"]} { continue }
                    foreach entry [dict get $crossing_index "$other $key"] {
                        lassign $entry guarded_across guarded_lo guarded_hi name
                        if {$guarded_across < $lo || $guarded_across > $hi
                            || $across < $guarded_lo || $across > $guarded_hi} { continue }
                        set point "$name $layer $across $guarded_across"
                        if {[dict exists $seen $point]} { continue }
                        dict set seen $point 1
                        dict lappend crossings [list $name [$net getName]] \
                            [list $layer $across $lo $hi $other $guarded_across $guarded_lo $guarded_hi]
                    }
                }
            }
        }
    }
    return [list $runs $crossings]
}

# Crossings of one pair by layer: layer -> count
proc guard::crossing_counts {entries} {
    set counts [dict create]
    foreach entry $entries {
        dict incr counts [lindex $entry 0]
    }
    return $counts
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

# SETUP AND START FIGURES

# Extraction that each check compares with the start's, with a folder for
# its scratch files
proc guard::use_extraction {path folder} {
    variable rules
    variable work
    if {![file isfile $path] || ![file readable $path]} {
        error "the extraction rules $path can't be read, so the guard can't check capacitance"
    }
    set rules $path
    set work $folder
}

# Nets that the guard takes from the export's names, and the count of touched
# ones left out: {nets left_out}
proc guard::select {block names touched_names} {
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [pk::unescape [$net getName]] $net
    }
    set selected {}
    set left_out 0
    foreach name $names {
        if {[dict exists $touched_names $name]} {
            incr left_out
            continue
        }
        if {![dict exists $nets $name]} {
            pk::input_error "the export names net $name, which the database does not have, so it is not an export of this block's start"
        }
        set net [dict get $nets $name]
        if {[$net getSigType] in {POWER GROUND}} { continue }
        lappend selected $net
    }
    return [list $selected $left_out]
}

# Called on the applied database before any wire is destroyed, so the figures
# measured here are those of the start.
proc guard::prepare {block names touched_names} {
    variable guarded
    variable steps
    variable neighbours
    variable start_runs
    variable start_crossings
    variable start_capacitance
    variable rules
    variable touched $touched_names
    variable iterator [odb::dbWirePathItr]
    variable wire_path [odb::dbWirePath]
    variable shape [odb::dbWirePathShape]
    set steps [track_steps $block]
    set neighbours [layer_neighbours $block $steps]

    lassign [select $block $names $touched] guarded left_out
    puts "Guard: [llength $guarded] guarded nets, $left_out touched net(s) with a pin under the limit left out"

    lassign [measure $block] runs crossings
    set start_runs [dict create]
    dict for {pair stretches} $runs {
        dict set start_runs $pair [list [run_length $stretches] [run_length [next_track $stretches]]]
    }
    puts "Guard: [dict size $start_runs] pair(s) of a guarded net and another net run side by side in the start"
    set start_crossings [dict create]
    set count 0
    dict for {pair entries} $crossings {
        dict set start_crossings $pair [crossing_counts $entries]
        incr count [llength $entries]
    }
    puts "Guard: $count crossing(s) of a guarded net by another net in the start"

    set start_capacitance [dict create]
    if {$rules ne ""} {
        set start_capacitance [capacitances $block]
        puts "Guard: start capacitance of [dict size $start_capacitance] guarded net(s) extracted"
    }
}

# With -no_guard the export's nets are still looked up, so an export of another
# start stops route as it would with the guard, but none of them is guarded.
proc guard::off {block names touched_names} {
    variable enabled 0
    select $block $names $touched_names
    puts "Guard: off (-no_guard)"
}

# CAPACITANCE

# Total capacitance of each guarded net in fF, extracted as sign-off does.
# OpenRCX reorders the wires of the block it extracts, which the detailed
# router then refuses (DRT-1010), so a copy is extracted in a session of its own.
proc guard::capacitances {block} {
    variable rules
    variable work
    variable guarded
    variable script_dir
    set database [file join $work guard_extract.odb]
    set names [file join $work guard_extract_nets.txt]
    set table [file join $work guard_extract.tsv]
    write_db $database
    set channel [open $names w]
    foreach net $guarded {
        puts $channel [$net getName]
    }
    close $channel

    set openroad openroad
    if {[info exists ::env(OPENROAD_EXE)] && $::env(OPENROAD_EXE) ne ""} {
        set openroad $::env(OPENROAD_EXE)
    }
    set status [catch {
        exec env PK_EXTRACT_DB=$database PK_EXTRACT_RULES=$rules PK_EXTRACT_NETS=$names \
            PK_EXTRACT_OUT=$table PK_ERROR= \
            $openroad -no_init -no_splash -exit [file join $script_dir extract.tcl] 2>@1
    } output]
    file delete $database $names
    if {$status || ![file isfile $table]} {
        file delete $table
        error "extraction for the guard failed: [join [lrange [split $output \n] end-5 end] \n]"
    }

    set result [dict create]
    set channel [open $table]
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] name capacitance
        dict set result $name $capacitance
    }
    close $channel
    file delete $table
    foreach net $guarded {
        if {![dict exists $result [$net getName]] || ![string is double -strict [dict get $result [$net getName]]]} {
            error "extraction for the guard gave no capacitance for [pk::unescape [$net getName]]"
        }
    }
    return $result
}

# Guarded nets above their start capacitance: name -> {start routed}
proc guard::gains {block} {
    variable rules
    variable start_capacitance
    set result [dict create]
    if {$rules eq ""} {
        return $result
    }
    dict for {name routed} [capacitances $block] {
        set start 0
        if {[dict exists $start_capacitance $name]} {
            set start [dict get $start_capacitance $name]
        }
        if {$routed > $start} {
            dict set result $name [list $start $routed]
        }
    }
    return $result
}

# CHECK AND REROUTE

# Start and routed figures of a pair: {start near_start run near start_counts counts}
proc guard::figures {pair runs crossings} {
    variable start_runs
    variable start_crossings
    lassign {0 0} start start_near
    if {[dict exists $start_runs $pair]} {
        lassign [dict get $start_runs $pair] start start_near
    }
    set start_counts [dict create]
    if {[dict exists $start_crossings $pair]} {
        set start_counts [dict get $start_crossings $pair]
    }
    lassign {0 0} run near
    if {[dict exists $runs $pair]} {
        set stretches [dict get $runs $pair]
        set run [run_length $stretches]
        set near [run_length [next_track $stretches]]
    }
    set counts [dict create]
    if {[dict exists $crossings $pair]} {
        set counts [crossing_counts [dict get $crossings $pair]]
    }
    return [list $start $start_near $run $near $start_counts $counts]
}

proc guard::count_on {counts layer} {
    expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}
}

# Pairs whose run is beyond their start, of touched nets or not
proc guard::excess {runs crossings} {
    set result [dict create]
    dict for {pair -} $runs {
        lassign [figures $pair $runs $crossings] start start_near run near
        # A run that moves onto the next track couples more at the same length.
        if {$run > $start || $near > $start_near} {
            dict set result $pair 1
        }
    }
    return $result
}

# Pairs of a guarded net that differ from the start and still run beside or
# cross it: guarded name -> list of other names
proc guard::changed_neighbours {runs crossings} {
    set result [dict create]
    foreach pair [lsort -unique [concat [dict keys $runs] [dict keys $crossings]]] {
        lassign [figures $pair $runs $crossings] start start_near run near start_counts counts
        set changed [expr {$run != $start || $near != $start_near}]
        foreach layer [lsort -unique [concat [dict keys $counts] [dict keys $start_counts]]] {
            if {[count_on $counts $layer] != [count_on $start_counts $layer]} {
                set changed 1
            }
        }
        if {$changed} {
            dict lappend result [lindex $pair 0] [lindex $pair 1]
        }
    }
    return $result
}

proc guard::is_touched {name} {
    variable touched
    dict exists $touched [pk::unescape $name]
}

proc guard::pair_text {block pair runs crossings} {
    variable neighbours
    lassign $pair guarded other
    lassign [figures $pair $runs $crossings] start start_near run near start_counts counts
    set text "[pk::unescape $guarded] beside [pk::unescape $other]: [microns $block $start] um in the start, [microns $block $run] um routed"
    foreach layer [dict keys $neighbours] {
        set count [count_on $counts $layer]
        set before [count_on $start_counts $layer]
        if {$count != $before} {
            append text ", crossed on $layer $count time(s) against $before"
        }
    }
    return $text
}

proc guard::gain_text {name figures named} {
    variable released
    lassign $figures start routed
    set names [lmap other $named {
        if {![is_touched $other]} {
            string cat [pk::unescape $other] " (router)"
        } elseif {[dict exists $released $other]} {
            string cat [pk::unescape $other] " (released)"
        } else {
            pk::unescape $other
        }
    }]
    if {![llength $names]} {
        set names none
    }
    return [list "[pk::unescape $name] $start fF in the start, $routed fF routed" "named: [join $names {, }]"]
}

# Everything a check finds: acting pairs, pairs and gains that act unheld,
# pairs and gains left to the router, and the lines that name gains, as a dict.
proc guard::findings {block} {
    variable released
    lassign [measure $block] runs crossings
    set excess [excess $runs $crossings]
    set gains [gains $block]
    set named [changed_neighbours $runs $crossings]

    set acting [dict create]
    set unheld [dict create]
    set gain_lines {}
    set acting_gains {}
    set unheld_gains {}
    set router_gains 0
    dict for {name figures} $gains {
        set others {}
        if {[dict exists $named $name]} {
            set others [dict get $named $name]
        }
        # The router's own moves hit the clock tree in the no-edit rerun too.
        set clock [expr {[[$block findNet $name] getSigType] eq "CLOCK"}]
        set held 0
        set kept 0
        foreach other $others {
            if {[is_touched $other] && [dict exists $released $other]} {
                dict set unheld [list $name $other] 1
                set kept 1
                continue
            }
            if {[dict exists $released $other] || ($clock && ![is_touched $other])} { continue }
            dict set acting [list $name $other] 1
            set held 1
        }
        set text [gain_text $name $figures $others]
        lappend gain_lines $text
        if {$held} {
            lappend acting_gains [join $text ", "]
        } elseif {$kept || ![llength $others]} {
            lappend unheld_gains [join $text ", "]
        } else {
            incr router_gains
        }
    }
    set router_pairs {}
    dict for {pair -} $excess {
        if {[dict exists $acting $pair] || [dict exists $unheld $pair]} { continue }
        set other [lindex $pair 1]
        if {![is_touched $other]} {
            lappend router_pairs $pair
        } elseif {[dict exists $released $other]} {
            dict set unheld $pair 1
        } else {
            dict set acting $pair 1
        }
    }
    return [dict create runs $runs crossings $crossings acting $acting unheld $unheld router_pairs $router_pairs \
        gain_lines $gain_lines acting_gains $acting_gains unheld_gains $unheld_gains router_gains $router_gains]
}

# Lines of what is left, for a guard given up
proc guard::left_lines {block findings} {
    set lines {}
    foreach pair [concat [dict keys [dict get $findings acting]] [dict keys [dict get $findings unheld]]] {
        lappend lines "  [pair_text $block $pair [dict get $findings runs] [dict get $findings crossings]]"
    }
    foreach text [concat [dict get $findings acting_gains] [dict get $findings unheld_gains]] {
        lappend lines "  $text"
    }
    return $lines
}

# Lines of what acts unheld
proc guard::unheld_lines {block findings} {
    set lines {}
    dict for {pair -} [dict get $findings unheld] {
        lappend lines "  [pair_text $block $pair [dict get $findings runs] [dict get $findings crossings]]"
    }
    foreach text [dict get $findings unheld_gains] {
        lappend lines "  $text"
    }
    return $lines
}

# Held pieces for crossings, as a flat list of {layer x0 y0 x1 y1} and owner.
# A piece at the crossing alone only moved it a track aside, so the tracks of
# the crossing layer over the crossed guarded segment near the crossing are
# held where no other shape stands within the layer's spacing, except a track
# from each end of the segment, where the guarded net's own vias land. The
# wires of the nets in rerouted are about to go and do not count.
proc guard::band_pieces {block bands rerouted} {
    variable steps
    variable band_tracks
    set tech [[$block getDataBase] getTech]
    set skip [dict create]
    foreach name $rerouted {
        dict set skip $name 1
    }

    # CANDIDATE PIECES
    set candidates {}
    set regions [dict create]
    foreach item $bands {
        lassign $item crossing owner
        lassign $crossing layer across lo hi guarded_layer guarded_across guarded_lo guarded_hi
        lassign [dict get $steps $layer] axis step width origin
        set half [expr {$width / 2}]
        set cover [expr {[lindex [dict get $steps $guarded_layer] 2] / 2 + $half}]
        set tracks [list $across]
        set low [expr {max($guarded_lo + $step, $across - $band_tracks * $step)}]
        set high [expr {min($guarded_hi - $step, $across + $band_tracks * $step)}]
        set first [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
        for {set track $first} {$track <= $high} {incr track $step} {
            if {$track != $across} {
                lappend tracks $track
            }
        }
        foreach track $tracks {
            set from [expr {$guarded_across - $cover}]
            set to [expr {$guarded_across + $cover}]
            if {$track == $across} {
                set from [expr {max($from, $lo - $half)}]
                set to [expr {min($to, $hi + $half)}]
            }
            if {$axis eq "x"} {
                set box [list [expr {$track - $half}] $from [expr {$track + $half}] $to]
            } else {
                set box [list $from [expr {$track - $half}] $to [expr {$track + $half}]]
            }
            lappend candidates [list $layer $box $owner [expr {$track == $across}]]
            if {![dict exists $regions $layer]} {
                dict set regions $layer $box
            } else {
                lassign [dict get $regions $layer] x0 y0 x1 y1
                lassign $box bx0 by0 bx1 by1
                dict set regions $layer [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
                    [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
            }
        }
    }
    if {![llength $candidates]} {
        return {}
    }

    # SHAPES NEAR THE BANDS
    set margins [dict create]
    dict for {layer region} $regions {
        set spacing [[$tech findLayer $layer] getSpacing]
        dict set margins $layer $spacing
        lassign $region x0 y0 x1 y1
        dict set regions $layer [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
    set obstacles [dict create]
    variable iterator
    variable wire_path
    variable shape
    foreach net [$block getNets] {
        if {[dict exists $skip [$net getName]]} { continue }
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    set names [expr {[$sbox isVia] ? [via_layers $sbox] : [list [[$sbox getTechLayer] getName]]}]
                    foreach name $names {
                        add_obstacle obstacles $regions $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        $iterator begin $wire
        while {[$iterator getNextPath $wire_path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                set names [expr {[$box isVia] ? [via_layers $box] : [list [[$shape cget -layer] getName]]}]
                foreach name $names {
                    add_obstacle obstacles $regions $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # FREE PIECES
    set result {}
    foreach candidate $candidates {
        lassign $candidate layer box owner own
        lassign $box px0 py0 px1 py1
        set spacing [dict get $margins $layer]
        set free 1
        if {!$own && [dict exists $obstacles $layer]} {
            foreach obstacle [dict get $obstacles $layer] {
                lassign $obstacle ox0 oy0 ox1 oy1
                if {$ox0 < $px1 + $spacing && $px0 - $spacing < $ox1 && $oy0 < $py1 + $spacing && $py0 - $spacing < $oy1} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            lappend result [list $layer {*}$box] $owner
        }
    }
    return $result
}

# Bottom and top routing layers of a via shape, whose box stands for both
proc guard::via_layers {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[catch {$shape getBlockVia} block_via] ? [$shape getVia] : $block_via}]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc guard::add_obstacle {name regions layer box} {
    upvar $name obstacles
    if {![dict exists $regions $layer]} { return }
    lassign [dict get $regions $layer] x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
        dict lappend obstacles $layer $box
    }
}

# Check after a detailed route. Where pairs act, their stretches and crossings
# are held and their other nets lose their wires, and the caller must route
# again in a fresh session, because the detailed router keeps its first view
# of the block and ignores obstructions added later.
# Returns 1 when no pair acts, 0 when a round was prepared.
proc guard::check {block stage} {
    variable enabled
    if {!$enabled} {
        return 1
    }
    variable rounds
    variable steps
    variable held
    variable open
    variable round
    variable unmet
    variable unheld
    variable near_released 0
    if {[llength $unmet]} {
        # Given up: no more rounds, but what is left is measured on this
        # route, so that the report names what the result really has.
        set findings [findings $block]
        set lines [left_lines $block $findings]
        set unmet [concat [lrange $unmet 0 0] $lines]
        set count [expr {[dict size [dict get $findings acting]] + [dict size [dict get $findings unheld]]}]
        puts "Guard after $stage: given up, $count pair(s) beyond their start run, no round made"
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
    set after "$stage[expr {$number ? " round $number" : ""}]"

    set findings [findings $block]
    set runs [dict get $findings runs]
    set crossings [dict get $findings crossings]
    set acting [dict get $findings acting]
    foreach text [dict get $findings gain_lines] {
        lassign $text figures names
        puts "Guard: $figures after $after, $names"
    }
    dict for {pair -} $open {
        if {![dict exists $acting $pair]} {
            if {![dict exists $findings unheld $pair]} {
                puts "Guard: [pair_text $block $pair $runs $crossings], cleared in round $number"
            }
            dict unset open $pair
        }
    }
    dict for {pair -} $acting {
        if {![dict exists $open $pair]} {
            puts "Guard: [pair_text $block $pair $runs $crossings], found after $after"
        } else {
            puts "Guard: [pair_text $block $pair $runs $crossings], still beyond after round $number"
        }
        dict set open $pair 1
    }
    dict for {pair -} [dict get $findings unheld] {
        puts "Guard: [pair_text $block $pair $runs $crossings], released and acting after $after"
    }
    foreach pair [dict get $findings router_pairs] {
        puts "Guard: [pair_text $block $pair $runs $crossings], left to the router after $after"
    }

    # What acts unheld gives code 3 if the result still has it, so only the
    # last check's findings count.
    set unheld {}
    set lines [unheld_lines $block $findings]
    if {[llength $lines]} {
        set unheld [list $after [dict size [dict get $findings unheld]] [llength [dict get $findings unheld_gains]] $lines]
    }
    set router_count [expr {[llength [dict get $findings router_pairs]] + [dict get $findings router_gains]}]
    if {![dict size $acting]} {
        puts "Guard after $stage: no pair beyond its start run[expr {$number ? " after $number round(s)" : ""}]"
        if {[llength $unheld]} {
            puts "Guard after $stage: [lindex $unheld 1] pair(s) and [lindex $unheld 2] gain(s) act unheld"
        }
        if {$router_count} {
            puts "Guard after $stage: [llength [dict get $findings router_pairs]] pair(s) and [dict get $findings router_gains] gain(s) left to the router"
        }
        return 1
    }
    if {$number == $rounds} {
        give_up $block "[dict size $acting] pair(s) still run beyond their start run after $rounds guard rounds ($stage)" \
            [left_lines $block $findings]
        return 1
    }

    set tech [[$block getDataBase] getTech]
    set nets [dict create]
    set boxes [dict create]
    set bands {}
    dict for {pair -} $acting {
        dict set nets [lindex $pair 1] 1
        if {[dict exists $runs $pair]} {
            foreach stretch [dict get $runs $pair] {
                lassign $stretch layer across side lo hi
                lassign [dict get $steps $layer] axis step width
                set half [expr {$width / 2}]
                if {$axis eq "x"} {
                    set box [list [expr {$across - $half}] [expr {$lo - $half}] [expr {$across + $half}] [expr {$hi + $half}]]
                } else {
                    set box [list [expr {$lo - $half}] [expr {$across - $half}] [expr {$hi + $half}] [expr {$across + $half}]]
                }
                dict set boxes [list $layer {*}$box] [lindex $pair 1]
            }
        }
        if {[dict exists $crossings $pair]} {
            foreach crossing [dict get $crossings $pair] {
                lappend bands [list $crossing [lindex $pair 1]]
            }
        }
    }
    set held_count [expr {[dict size $boxes] + [llength $bands]}]
    foreach {key owner} [band_pieces $block $bands [dict keys $nets]] {
        dict set boxes $key $owner
    }

    variable owners
    dict for {key owner} $boxes {
        set box [lassign $key layer]
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
        lappend held $key
        dict set owners $key $owner
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    incr number
    set round [list $stage $number]
    puts "Guard round $number after $stage: $held_count stretch(es) held, [join [lmap name [dict keys $nets] {pk::unescape $name}] {, }] routed again"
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

# Where a round's route leaves violations, the shapes held for nets that are
# not touched go first, and their pairs are left to the router from then on.
# Returns 1 when shapes were removed and the block must be routed again.
proc guard::release_untouched {block} {
    variable held
    variable owners
    variable released
    set keys [dict create]
    set names [dict create]
    foreach key $held {
        set owner [dict get $owners $key]
        if {![is_touched $owner]} {
            dict set keys $key 1
            dict set names $owner 1
        }
    }
    if {![dict size $keys]} {
        return 0
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $keys $key]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    set kept {}
    foreach key $held {
        if {![dict exists $keys $key]} {
            lappend kept $key
        }
    }
    set held $kept
    dict for {name -} $names {
        dict set released $name 1
    }
    puts "Guard: $removed held stretch(es) of nets not touched removed ([join [lmap name [dict keys $names] {pk::unescape $name}] {, }]), routing again"
    return 1
}

# Violation report of the detailed route, kept where the extraction works
proc guard::report_options {} {
    variable work
    if {$work eq ""} {
        return {}
    }
    set path [file join $work guard_drc.rpt]
    file delete $path
    return [list -output_drc $path]
}

# Where violations are left with only touched nets' shapes held, the nets
# whose held shapes lie within 2 um of a violation lose all their held shapes
# and are released, once between two checks. Returns 1 when shapes were removed.
proc guard::release_near {block count} {
    variable work
    variable held
    variable owners
    variable released
    variable near_released
    set path [file join $work guard_drc.rpt]
    if {$near_released || $work eq "" || ![file isfile $path]} {
        return 0
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    file delete $path
    set units [$block getDbUnitsPerMicron]
    set markers {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) - \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) on Layer} $text] {
        lappend markers [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    }
    if {![llength $markers]} {
        puts "Guard: the violation report of the detailed route names no position"
        return 0
    }
    set reach [expr {2 * $units}]
    set names [dict create]
    foreach key $held {
        lassign $key - x0 y0 x1 y1
        foreach marker $markers {
            lassign $marker mx0 my0 mx1 my1
            if {$x0 <= $mx1 + $reach && $mx0 <= $x1 + $reach && $y0 <= $my1 + $reach && $my0 <= $y1 + $reach} {
                dict set names [dict get $owners $key] 1
                break
            }
        }
    }
    if {![dict size $names]} {
        return 0
    }
    set keys [dict create]
    set kept {}
    foreach key $held {
        if {[dict exists $names [dict get $owners $key]]} {
            dict set keys $key 1
        } else {
            lappend kept $key
        }
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $keys $key]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    set held $kept
    dict for {name -} $names {
        dict set released $name 1
    }
    set near_released 1
    puts "Guard: detailed_route left $count DRC violation(s) beside held stretches of [join [lmap name [dict keys $names] {pk::unescape $name}] {, }], $removed held stretch(es) removed, routing again"
    return 1
}

proc guard::holding {} {
    variable held
    return [llength $held]
}

# Lines of a route that ends with code 3: the give-up or what acts unheld on
# the result, then the guarded nets that lost their wires
proc guard::unmet {} {
    variable unmet
    variable unheld
    variable lost
    set lines $unmet
    if {[llength $lines] == 1} {
        set lines [list [string trimright [lindex $lines 0] :]]
    }
    if {![llength $lines] && [llength $unheld]} {
        lassign $unheld after pairs gains entries
        set lines [concat [list "$pairs pair(s) and $gains gain(s) act unheld after $after:"] $entries]
    }
    if {[dict size $lost]} {
        lappend lines "[dict size $lost] guarded net(s) lost their wire to DRT-1231:"
        dict for {name pin} $lost {
            lappend lines "  [pk::unescape $name] (pin $pin)"
        }
    }
    return $lines
}

# First line of a route that ends with code 3, naming each cause of the lines
# that guard::unmet gives
proc guard::outcome {} {
    variable unmet
    variable unheld
    variable lost
    set causes {}
    if {[llength $unmet]} {
        lappend causes "the guard was given up"
    } elseif {[llength $unheld]} {
        lassign $unheld after pairs gains
        lappend causes "$pairs pair(s) and $gains gain(s) act unheld"
    }
    if {[dict size $lost]} {
        lappend causes "[dict size $lost] guarded net(s) lost their wire to DRT-1231"
    }
    if {![llength $causes]} {
        return ""
    }
    return "routed, but [join $causes {, and }]"
}

# A guarded net whose wire the DRT-1231 retry destroys is routed again whole,
# and no round can hold its own wire.
proc guard::wire_lost {net pin} {
    variable guarded
    variable lost
    if {[lsearch -exact [lmap other $guarded {$other getName}] [$net getName]] < 0} {
        return
    }
    dict set lost [$net getName] $pin
    puts "Guard: [pk::unescape [$net getName]] lost its wire to DRT-1231 on $pin, routed again"
}

# Pairs of the last check that were not cleared
proc guard::open_lines {block} {
    variable open
    lassign [measure $block] runs crossings
    set lines {}
    dict for {pair -} $open {
        lappend lines "  [pair_text $block $pair $runs $crossings]"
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
    variable touched
    variable start_crossings
    variable start_capacitance
    variable owners
    variable released
    variable near_released
    variable unheld
    variable lost
    set state [dict create guarded [lmap net $guarded {$net getName}] start_runs $start_runs \
        start_crossings $start_crossings start_capacitance $start_capacitance touched $touched \
        owners $owners released $released near_released $near_released held $held open $open \
        round $round unmet $unmet unheld $unheld lost $lost extra $extra]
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
    variable neighbours [layer_neighbours $block $steps]
    set guarded [lmap name [dict get $state guarded] {$block findNet $name}]
    set start_runs [dict get $state start_runs]
    variable start_crossings [dict get $state start_crossings]
    variable start_capacitance [dict get $state start_capacitance]
    variable touched [dict get $state touched]
    variable owners [dict get $state owners]
    variable released [dict get $state released]
    variable near_released [dict get $state near_released]
    variable unheld [dict get $state unheld]
    variable lost [dict get $state lost]
    set held [dict get $state held]
    set open [dict get $state open]
    set round [dict get $state round]
    variable unmet [dict get $state unmet]
    return [dict get $state extra]
}

# Held shapes go before fill and the results are written
proc guard::release {block} {
    variable enabled
    if {!$enabled} {
        return
    }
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
    variable work
    if {$work ne ""} {
        file delete [file join $work guard_drc.rpt]
    }
    variable owners [dict create]
}
