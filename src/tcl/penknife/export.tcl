namespace eval pk::export {
    variable here [file dirname [file normalize [info script]]]
    variable infinity 1e29
}

source [file join $pk::export::here setup.tcl]
source [file join $pk::export::here export_ports.tcl]

proc pk::export::plain {name} {
    string map {\\ {}} $name
}

proc pk::export::ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc pk::export::um {dbu} {
    variable dbu_per_um
    format %.4f [expr {double($dbu) / $dbu_per_um}]
}

# Runs a reading command and returns its error, with the tool's own message where it printed one.
proc pk::export::failure {script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set printed [utl::teeStringEnd]
    if {!$failed} { return "" }
    foreach line [lreverse [split $printed \n]] {
        if {[regexp {^\[ERROR ([A-Z]+-\d+)\] (.*)$} $line -> code text]} {
            return "$text ($code)"
        }
    }
    return $message
}

proc pk::export::table {path header rows} {
    set channel [open $path w]
    fconfigure $channel -buffering full -translation lf
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

# SESSION

proc pk::export::session {} {
    foreach name {PK_SETUP PK_OUT PK_MODE PK_CORNER} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            pk::input_error "environment variable $name is not set"
        }
    }
    set setup [pk::setup::read $::env(PK_SETUP)]
    set mode $::env(PK_MODE)
    set corner $::env(PK_CORNER)
    if {$mode ni [dict get $setup modes]} {
        pk::input_error "$::env(PK_SETUP): $mode is none of the modes [dict get $setup modes]"
    }
    if {$corner ni [dict get $setup corners]} {
        pk::input_error "$::env(PK_SETUP): $corner is none of the corners [dict get $setup corners]"
    }
    set physical [expr {[info exists ::env(PK_PHYSICAL)] && $::env(PK_PHYSICAL) eq "1"}]
    set out [file normalize $::env(PK_OUT)]
    file mkdir $out

    variable steps {}
    step load { load_design $setup $mode $corner }

    # Every table goes to a staging folder first and is moved into place only once the whole
    # session has passed, so a failed session leaves nothing behind.
    set stage [file join $out .session-$mode-$corner]
    file delete -force $stage
    file mkdir $stage
    try {
        if {$physical} {
            step netlist { check_netlist $setup $stage }
        }
        step timing { timing_tables $mode $corner $stage }
        if {$corner eq [lindex [dict get $setup corners] 0]} {
            step constraints {
                write_sdc -no_timestamp -digits 6 [file join $stage sdc_$mode.sdc]
                table [file join $stage ports_$mode.tsv] $pk::export::port_header [port_rows [file join $stage sdc_$mode.sdc]]
            }
            step clocks { clock_tables $mode $stage }
        }
        if {$physical} {
            step physical { physical_tables $setup $mode $stage }
        }
        foreach path [glob -nocomplain -directory $stage *] {
            file rename -force $path [file join $out [file tail $path]]
        }
    } finally {
        file delete -force $stage
    }
    puts "penknife export: $mode $corner done, seconds [join $steps {, }]"
}

proc pk::export::step {name script} {
    variable steps
    set start [clock milliseconds]
    uplevel 1 $script
    lappend steps "$name [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]"
}

# LOADING

proc pk::export::load_design {setup mode corner} {
    variable dbu_per_um

    foreach path [dict get $setup lib,$corner] {
        if {[set message [failure {read_liberty $path}]] ne ""} {
            pk::input_error "Liberty $path can't be read: $message"
        }
    }

    set odb [dict get $setup odb]
    if {[set message [failure {read_db $odb}]] ne ""} {
        pk::input_error "database $odb can't be read: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        pk::input_error "database $odb holds no block"
    }
    if {[plain [$block getName]] ne [dict get $setup top]} {
        pk::input_error "database $odb has top [$block getName], not block(top) [dict get $setup top]"
    }
    set dbu_per_um [$block getDbUnitsPerMicron]
    check_lef $setup $block

    set spef [dict get $setup spef,$corner]
    read_parasitics $spef

    constrain [dict get $setup sdc,$mode]
}

# The database carries its own technology and masters, so the LEF files are read as text and
# checked against it rather than loaded a second time.
proc pk::export::check_lef {setup block} {
    set defined {}
    set files [dict get $setup lef]
    foreach path $files {
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {![regexp {END\s+LIBRARY} $text]} {
            pk::input_error "LEF $path can't be read: it has no END LIBRARY"
        }
        if {$path eq [lindex $files 0] && ![regexp -line {^\s*LAYER\s} $text]} {
            pk::input_error "LEF $path is not a technology LEF, which must come first"
        }
        foreach {- name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text] {
            dict set defined $name 1
        }
    }
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {![dict exists $defined [$master getName]]} {
                pk::input_error "LEF files [join $files { }] lack master [$master getName] of the database"
            }
        }
    }
}

proc pk::export::read_parasitics {spef} {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $channel

    # A flat layout keeps the slash inside names, so the SPEF may divide with another character.
    sta::set_path_divider $divider
    set message [failure {read_spef $spef}]
    sta::set_path_divider /
    if {$message ne ""} {
        pk::input_error "SPEF $spef can't be read: $message"
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated} $report -> count]
        || ![regexp {Found (\d+) partially} $report -> partial]} {
        error "report_parasitic_annotation gave no counts for $spef"
    }
    set block [ord::get_db_block]
    set missing {}
    foreach line [split $report \n] {
        set name [plain [string trim $line]]
        if {$name eq "" || [string match Found* $name]} continue
        set net NULL
        if {[set iterm [$block findITerm $name]] ne "NULL"} {
            set net [$iterm getNet]
        } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
            set net [$bterm getNet]
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue

        # A tie net carries no timing, and the extractor can leave its abutted loads out
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [tie_master [[$iterm getInst] getMaster]]} { set tied 1 }
        }
        if {!$tied && [plain [$net getName]] ni $missing} {
            lappend missing [plain [$net getName]]
        }
    }
    if {[llength $missing]} {
        pk::input_error "SPEF $spef leaves [llength $missing] routed nets without parasitics\
            ([join [lrange $missing 0 4] {, }]); it is not the sign-off SPEF of this database"
    }
}

proc pk::export::constrain {files} {
    variable generated {}
    set ::clock_tree_built 1

    # A latency on a pin is a request to the tree builder. Sign-off drops it on the routed block,
    # where it would make the clock ideal from that pin on, so it is dropped here too.
    if {[info commands ::sta::pk_clock_latency_cmd] eq ""} {
        rename ::sta::set_clock_latency_cmd ::sta::pk_clock_latency_cmd
        proc ::sta::set_clock_latency_cmd {clock pin args} {
            if {$pin eq "NULL"} { pk_clock_latency_cmd $clock $pin {*}$args }
        }
        rename ::sta::make_generated_clock ::sta::pk_make_generated_clock
        proc ::sta::make_generated_clock {name pins add source master args} {
            dict set ::pk::export::generated $name [list $source $master]
            pk_make_generated_clock $name $pins $add $source $master {*}$args
        }
    }

    foreach path $files {
        set line ?
        set message [failure {
            if {[catch {uplevel #0 [list source $path]} message]} {
                regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
                error $message
            }
        }]
        if {$message ne ""} {
            pk::input_error "SDC $path line $line: $message"
        }
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# TIMING GROUPS

# Splits a path tag into its group key: the clock edge and a label of the exception state. The
# CRPR pin and the input delay are left out, so their paths share one group. The tag reads
# "index scene rf/side clock edge (clock prop) clk_src pin crpr_pin pin side input pin exceptions".
proc pk::export::tag_key {tag} {
    set at [string first " crpr_pin " $tag]
    if {$at < 0 || ![regexp {^\d+ \S+ [\^v](?:max|min)\S* (\S+)( [\^v])?} $tag -> clock mark]} {
        error "path tag \"$tag\" can't be read"
    }
    set head [string range $tag 0 $at-1]
    set rest [string range $tag [expr {$at + 10}] end]
    if {[string match "null*" $rest]} {
        set rest [string range $rest 4 end]
    } elseif {[regexp -indices {^\S+ (?:min|max)} $rest span]} {
        set rest [string range $rest [lindex $span 1]+1 end]
    } else {
        error "path tag \"$tag\" can't be read"
    }
    if {[regexp -indices {^ input \S+} $rest span]} {
        set rest [string range $rest [lindex $span 1]+1 end]
    }
    set label {}
    if {[string match "*(clock *" $head]} { lappend label clock }
    if {[string match "*genclk)*" $head]} { lappend label genclk }
    if {[string match " segment_start*" $rest]} {
        lappend label segment_start
        set rest [string range $rest 14 end]
    }
    set rest [string trim $rest]
    if {$rest ne ""} { lappend label $rest }
    set label [expr {[llength $label] ? [join $label { }] : "-"}]
    if {$clock eq "unclocked"} {
        return [list - - $label]
    }
    return [list $clock [expr {$mark eq " ^" ? "r" : "f"}] $label]
}

proc pk::export::group_of {tag} {
    variable groups
    set key [tag_key $tag]
    if {![dict exists $groups $key]} {
        dict set groups $key [dict size $groups]
    }
    return [dict get $groups $key]
}

# The groups of the paths at a vertex, in the iterator's order. Vertices of one tag group share
# their tags, so the list is kept per tag group and checked again at every 64th reuse.
proc pk::export::path_groups {vertex rf side} {
    variable known
    variable reuse
    set key [$vertex tag_group_index],$rf,$side
    if {[dict exists $known $key] && [incr reuse] % 64} {
        return [dict get $known $key]
    }
    set found {}
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
        lappend found [group_of [[$paths next] tag]]
    }
    $paths finish
    if {[dict exists $known $key] && [dict get $known $key] ne $found} {
        error "paths of tag group [$vertex tag_group_index] came in another order"
    }
    dict set known $key $found
    return $found
}

# {group {rf {side {arrival slack}}}} at one vertex, worst over each group's paths
proc pk::export::vertex_timing {vertex} {
    variable infinity
    set result {}
    foreach rf {rise fall} {
        foreach side {max min} {
            set groups [path_groups $vertex $rf $side]
            if {![llength $groups]} continue
            set paths [$vertex path_iterator $rf $side]
            set index 0
            while {[$paths has_next]} {
                set path [$paths next]
                set group [lindex $groups $index]
                incr index
                set arrival [$path arrival]
                set required [$path required]
                if {abs($required) >= $infinity} {
                    set slack $infinity
                } elseif {$side eq "max"} {
                    set slack [expr {$required - $arrival}]
                } else {
                    set slack [expr {$arrival - $required}]
                }
                set pair [list $arrival $slack]
                if {[dict exists $result $group $rf $side]} {
                    set pair [worse $side $pair [dict get $result $group $rf $side]]
                }
                dict set result $group $rf $side $pair
            }
            $paths finish
        }
    }
    return $result
}

# Worse of two arrival and slack pairs
proc pk::export::worse {side one other} {
    lassign $one arrival slack
    lassign $other arrival_other slack_other
    if {$side eq "max"} {
        list [expr {max($arrival, $arrival_other)}] [expr {min($slack, $slack_other)}]
    } else {
        list [expr {min($arrival, $arrival_other)}] [expr {min($slack, $slack_other)}]
    }
}

proc pk::export::merge_timing {timing more} {
    dict for {group values} $more {
        dict for {rf sides} $values {
            dict for {side pair} $sides {
                if {[dict exists $timing $group $rf $side]} {
                    set pair [worse $side $pair [dict get $timing $group $rf $side]]
                }
                dict set timing $group $rf $side $pair
            }
        }
    }
    return $timing
}

proc pk::export::write_timing {channel name timing slews} {
    variable infinity
    foreach rf {rise fall} {
        foreach side {max min} {
            set slew [ns [dict get $slews $rf $side]]
            dict for {group values} $timing {
                if {![dict exists $values $rf $side]} continue
                lassign [dict get $values $rf $side] arrival slack
                if {$slack >= $infinity} {
                    set required -
                    set slack -
                } else {
                    set required [ns [required_of $arrival $slack $side]]
                    set slack [ns $slack]
                }
                puts $channel "$name\t$group\t[string index $rf 0]\t$side\t[ns $arrival]\t$slew\t$required\t$slack"
            }
        }
    }
}

# Where CRPR splits a group, its arrival is the worst and its slack the least of the paths. The
# required time written is the one that gives that slack from that arrival, which is no later
# than any path's own.
proc pk::export::required_of {arrival slack side} {
    expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}
}

proc pk::export::check_name {role side} {
    switch -glob -- $role {
        output* { return [expr {$side eq "max" ? "setup" : "hold"}] }
        *recovery* { return recovery }
        *removal* { return removal }
        *hold* { return hold }
        *setup* { return setup }
    }
    error "timing check \"$role\" has no name in the endpoint table"
}

proc pk::export::timing_tables {mode corner stage} {
    variable infinity
    variable groups {}
    variable known {}
    variable reuse 0

    sta::find_requireds

    # Each endpoint's checks, and the capture clock of each, from the timer's worst path end in
    # every path group. A group that is worst in none of them takes the check of the worst end.
    set endpoints {}
    foreach pin [sta::endpoints] {
        dict set endpoints $pin 1
    }
    set ends {}
    foreach end [find_timing_paths -path_delay min_max -group_path_count 1000000000 -endpoint_path_count 1] {
        set pin [$end pin]
        dict set endpoints $pin 1
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "-" : [sta::get_full_name $clock]}]
        set rf [expr {[$end end_transition] eq "^" ? "r" : "f"}]
        dict lappend ends [sta::get_full_name $pin],[$end min_max] \
            [list [$end slack] [group_of [[$end path] tag]] $rf [check_name [$end check_role] [$end min_max]] $clock]
    }

    # An inout pin has a vertex for each way, whose paths are merged before they are written.
    set both_ways {}
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INOUT"} { dict set both_ways [plain [$bterm getName]] {} }
    }
    foreach instance [$block getInsts] {
        foreach iterm [$instance getITerms] {
            if {[$iterm getIoType] eq "INOUT" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set both_ways [plain [$instance getName]]/[plain [[$iterm getMTerm] getName]] {}
            }
        }
    }

    set channel [open [file join $stage timing_${mode}_$corner.tsv] w]
    fconfigure $channel -buffering full -translation lf
    puts $channel [join {pin group rf minmax arrival slew required slack} \t]
    set at_endpoints {}
    set vertices [sta::vertex_iterator]
    while {[$vertices has_next]} {
        set vertex [$vertices next]
        set timing [vertex_timing $vertex]
        if {![dict size $timing]} continue
        set pin [$vertex pin]
        set name [sta::get_full_name $pin]
        set slews {}
        foreach rf {rise fall} {
            foreach side {max min} {
                dict set slews $rf $side [$vertex slew $rf $side]
            }
        }
        if {[dict exists $both_ways $name]} {
            dict lappend both_ways $name [list $timing $slews [dict exists $endpoints $pin]]
            continue
        }
        if {[dict exists $endpoints $pin]} {
            dict set at_endpoints $name $timing
        }
        write_timing $channel $name $timing $slews
    }
    $vertices finish
    dict for {name seen} $both_ways {
        if {![llength $seen]} continue
        lassign [lindex $seen 0] timing slews endpoint
        foreach other [lrange $seen 1 end] {
            lassign $other more more_slews more_endpoint
            set timing [merge_timing $timing $more]
            foreach rf {rise fall} {
                dict set slews $rf max [expr {max([dict get $slews $rf max], [dict get $more_slews $rf max])}]
                dict set slews $rf min [expr {min([dict get $slews $rf min], [dict get $more_slews $rf min])}]
            }
            set endpoint [expr {$endpoint || $more_endpoint}]
        }
        if {$endpoint} { dict set at_endpoints $name $timing }
        write_timing $channel $name $timing $slews
    }
    close $channel

    set rows {}
    dict for {name timing} $at_endpoints {
        foreach side {max min} {
            if {![dict exists $ends $name,$side]} continue
            set checks [lsort -real -index 0 [dict get $ends $name,$side]]
            dict for {group values} $timing {
                foreach rf {rise fall} {
                    if {![dict exists $values $rf $side]} continue
                    lassign [dict get $values $rf $side] arrival slack
                    if {$slack >= $infinity} continue
                    set check [lindex $checks 0]
                    foreach candidate $checks {
                        if {[lindex $candidate 1] == $group && [lindex $candidate 2] eq [string index $rf 0]} {
                            set check $candidate
                            break
                        }
                    }
                    lappend rows [list $name $group [string index $rf 0] [lindex $check 3] [lindex $check 4] \
                        [ns [required_of $arrival $slack $side]] [ns $slack]]
                }
            }
        }
    }
    table [file join $stage endpoints_${mode}_$corner.tsv] {pin group rf check clock required slack} $rows

    set rows {}
    dict for {key group} $groups {
        lappend rows [list $group {*}$key]
    }
    table [file join $stage groups_${mode}_$corner.tsv] {group clock edge exception} $rows
}

# CLOCKS

proc pk::export::clock_tables {mode stage} {
    variable generated
    set rows {}
    foreach clock [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} [all_clocks]] {
        set name [sta::get_full_name $clock]
        set master -
        if {[$clock is_generated] && [dict exists $generated $name]} {
            lassign [dict get $generated $name] source given
            if {$given ne "NULL" && $given ne ""} {
                set master [sta::get_full_name $given]
            } else {
                foreach other [get_property $source clocks] {
                    if {[sta::get_full_name $other] ne $name} {
                        set master [sta::get_full_name $other]
                        break
                    }
                }
            }
        }
        set sources [lmap pin [$clock sources] { sta::get_full_name $pin }]
        lappend rows [list $name [ns [$clock period]] [join [lmap time [$clock waveform] { ns $time }] { }] \
            [expr {[llength $sources] ? [join $sources { }] : "-"}] $master]
    }
    table [file join $stage clocks_$mode.tsv] {clock period waveform sources master} $rows

    set pins {}
    foreach pin [all_registers -clock_pins] {
        dict set pins $pin 1
    }
    foreach instance [sta::network_leaf_instances] {
        if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
        set iterator [$instance pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[get_property $pin is_clock]} { dict set pins $pin 1 }
        }
        $iterator finish
    }
    set rows {}
    foreach pin [dict keys $pins] {
        set name [sta::get_full_name $pin]
        set seen {}
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            while {[$paths has_next]} {
                set tag [[$paths next] tag]
                if {![regexp {^\d+ \S+ \S+ (\S+) ([\^v]) \(clock} $tag -> clock mark]} continue
                set edge [expr {$mark eq "^" ? "r" : "f"}]
                if {![dict exists $seen $clock,$edge]} {
                    dict set seen $clock,$edge 1
                    lappend rows [list $name $clock $edge]
                }
            }
            $paths finish
        }
    }
    table [file join $stage clockpins_$mode.tsv] {pin clock edge} [lsort -index 0 $rows]
}

# PHYSICAL TABLES

proc pk::export::physical_tables {setup mode stage} {
    set block [ord::get_db_block]
    design_table $setup $mode $block $stage
    cell_table $block $stage
    pin_table $block $stage
    net_table $setup $mode $block $stage
    row_table $block $stage
    blockage_table $block $stage
}

proc pk::export::box {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Global derates, read from the constraints that the timer writes for the mode
proc pk::export::derates {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set derate [dict create cell,late 1 cell,early 1 net,late 1 net,early 1]
    foreach line [split $text \n] {
        if {![regexp {^set_timing_derate((?:\s+-\S+)+)\s+([-0-9.eE]+)\s*$} $line -> options value]} continue
        set types {}
        foreach type {cell net} {
            if {[string match *-${type}_delay* $options]} { lappend types $type }
        }
        if {![llength $types]} { set types {cell net} }
        set sides [lmap side {late early} { if {[string match *-$side* $options]} { set side } else continue }]
        if {![llength $sides]} { set sides {late early} }
        foreach type $types {
            foreach side $sides {
                dict set derate $type,$side $value
            }
        }
    }
    set cell [lmap key {cell,late cell,early} { format %g [dict get $derate $key] }]
    set net [lmap key {net,late net,early} { format %g [dict get $derate $key] }]
    return [expr {$cell == $net ? $cell : [concat $cell $net]}]
}

proc pk::export::sha256 {path} {
    lindex [exec sha256sum $path] 0
}

proc pk::export::design_table {setup mode block stage} {
    variable dbu_per_um
    set rows [list [list top [dict get $setup top]] [list dbu $dbu_per_um]]
    lappend rows [list die [join [box [$block getDieArea]] { }]]
    lappend rows [list core [join [box [$block getCoreArea]] { }]]
    set row [lindex [$block getRows] 0]
    if {$row ne ""} {
        set site [$row getSite]
        lappend rows [list site "[$site getName] [um [$site getWidth]] [um [$site getHeight]]"]
    }
    lappend rows [list modes [dict get $setup modes]] [list corners [dict get $setup corners]]
    foreach corner [dict get $setup corners] {
        lappend rows [list lib.$corner [join [dict get $setup lib,$corner] { }]]
    }
    foreach corner [dict get $setup corners] {
        lappend rows [list spef.$corner [dict get $setup spef,$corner]]
    }
    foreach name [dict get $setup modes] {
        lappend rows [list sdc.$name [join [dict get $setup sdc,$name] { }]]
        lappend rows [list timer_sdc.$name sdc_$name.sdc]
    }
    lappend rows [list lef [join [dict get $setup lef] { }]]
    lappend rows [list derate [join [derates [file join $stage sdc_$mode.sdc]] { }]]
    foreach key [lsort [dict keys $setup]] {
        if {$key in {top corners modes spare_pattern jobs}} continue
        lappend rows [list source.$key [join [lmap path [dict get $setup $key] { sha256 $path }] { }]]
    }
    table [file join $stage design.tsv] {key value} $rows
}

proc pk::export::status {status} {
    switch -- $status {
        NONE - UNPLACED { return none }
        SUGGESTED - PLACED { return placed }
        default { return [string tolower $status] }
    }
}

proc pk::export::cell_table {block stage} {
    set rows {}
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set box [$instance getBBox]
        lappend rows [list [plain [$instance getName]] [$master getName] [$master getType] \
            [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]] \
            [$instance getOrient] [status [$instance getPlacementStatus]] [$instance isDoNotTouch]]
    }
    table [file join $stage cells.tsv] {instance master class x y width height orient status dont_touch} $rows
}

# Master point placed by orientation and origin
proc pk::export::place_point {x y orient origin} {
    lassign $origin dx dy
    switch -- $orient {
        R0 { list [expr {$x + $dx}] [expr {$y + $dy}] }
        R90 { list [expr {-$y + $dx}] [expr {$x + $dy}] }
        R180 { list [expr {-$x + $dx}] [expr {-$y + $dy}] }
        R270 { list [expr {$y + $dx}] [expr {-$x + $dy}] }
        MY { list [expr {-$x + $dx}] [expr {$y + $dy}] }
        MX { list [expr {$x + $dx}] [expr {-$y + $dy}] }
        MYR90 { list [expr {-$y + $dx}] [expr {-$x + $dy}] }
        MXR90 { list [expr {$y + $dx}] [expr {$x + $dy}] }
        default { error "orientation $orient is unknown" }
    }
}

proc pk::export::direction {type} {
    switch -- $type {
        INPUT { return input }
        OUTPUT { return output }
        default { return inout }
    }
}

proc pk::export::pin_table {block stage} {
    set centres {}
    set rows {}
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set name [plain [$instance getName]]
        set orient [$instance getOrient]
        set origin [$instance getOrigin]
        foreach iterm [$instance getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set mterm [$iterm getMTerm]
            set key [$master getName]/[$mterm getName]
            if {![dict exists $centres $key]} {
                set centre {}
                foreach mpin [$mterm getMPins] {
                    set shape [lindex [$mpin getGeometry] 0]
                    if {$shape ne ""} {
                        set centre [list [expr {([$shape xMin] + [$shape xMax]) / 2.0}] [expr {([$shape yMin] + [$shape yMax]) / 2.0}]]
                        break
                    }
                }
                dict set centres $key $centre
            }
            set centre [dict get $centres $key]
            if {[llength $centre]} {
                lassign [place_point {*}$centre $orient $origin] x y
                set x [um $x]
                set y [um $y]
            } else {
                set x -
                set y -
            }
            set net [$iterm getNet]
            lappend rows [list $name/[plain [$mterm getName]] $name \
                [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}] [direction [$iterm getIoType]] $x $y]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set x -
        set y -
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
            set shape [lindex [$bpin getBoxes] 0]
            if {$shape eq ""} continue
            set x [um [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]
            set y [um [expr {([$shape yMin] + [$shape yMax]) / 2.0}]]
            break
        }
        set net [$bterm getNet]
        lappend rows [list [plain [$bterm getName]] - [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}] \
            [direction [$bterm getIoType]] $x $y]
    }
    table [file join $stage pins.tsv] {pin instance net direction x y} $rows
}

# Clock nets of the command mode, tree buffers included
proc pk::export::clock_nets {} {
    lmap net [sta::find_all_clk_nets] { plain [$net getName] }
}

proc pk::export::net_table {setup mode block stage} {
    set clock {}
    foreach name [clock_nets] {
        dict set clock $name 1
    }

    # Other modes are loaded one at a time into modes of their own, only to trace their clocks.
    set own [sta::cmd_mode_name]
    foreach other [dict get $setup modes] {
        if {$other eq $mode} continue
        sta::set_mode_cmd pk_$other
        # The sign-off SDC procedures (sdc.tcl) keep one record of reference pins per session, which
        # would refuse the second mode's input delays, so each mode starts a record of its own.
        if {[info exists ::clock_arrival::referenced]} {
            set ::clock_arrival::referenced {}
        }
        if {[catch {
            foreach path [dict get $setup sdc,$other] { uplevel #0 [list source $path] }
        } message]} {
            pk::input_error "SDC of mode $other can't be read: $message"
        }
        foreach name [clock_nets] {
            dict set clock $name 1
        }
    }
    sta::set_mode_cmd $own

    set reset {}
    foreach pin [all_registers -async_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} { dict set reset [plain [$net getName]] 1 }
    }

    set decoder [odb::dbWireDecoder]
    set rows {}
    foreach net [$block getNets] {
        set name [plain [$net getName]]
        set macro 0
        set tie 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} { set macro 1 }
            if {[$iterm isOutputSignal] && [tie_master $master]} { set tie 1 }
        }
        if {[$net getSigType] in {POWER GROUND}} {
            set kind supply
        } elseif {[dict exists $clock $name]} {
            set kind clock
        } elseif {$tie} {
            set kind tie
        } elseif {[dict exists $reset $name]} {
            set kind reset
        } else {
            set kind signal
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? "-" : [um [wire_length $decoder $wire]]}]
        lappend rows [list $name $kind [$net isDoNotTouch] $macro $length]
    }
    table [file join $stage nets.tsv] {net kind dont_touch macro routed_length} $rows
}

# Routed length, vias not counted
proc pk::export::wire_length {decoder wire} {
    set length 0
    set last {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $length
}

# Tie cells by their Liberty function
proc pk::export::tie_master {master} {
    variable ties
    set name [$master getName]
    if {![info exists ties]} { set ties {} }
    if {[dict exists $ties $name]} { return [dict get $ties $name] }
    set tie 0
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL" && $cell ne ""} {
        set inputs 0
        set constant 0
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} continue
            set way [sta::liberty_port_direction $port]
            if {$way eq "input"} { incr inputs }
            if {$way eq "output" && [$port function] in {0 1}} { set constant 1 }
        }
        $ports finish
        set tie [expr {$constant && !$inputs}]
    }
    dict set ties $name $tie
    return $tie
}

proc pk::export::row_table {block stage} {
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        lappend rows [list [$row getName] [[$row getSite] getName] [um $x] [um $y] [$row getOrient] \
            [$row getSiteCount] [um [$row getSpacing]]]
    }
    table [file join $stage rows.tsv] {row site x y orient sites step} $rows
}

proc pk::export::blockage_table {block stage} {
    set rows {}
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {[$blockage isSoft]} {
            set kind soft
        } elseif {$density > 0 && $density < 100} {
            set kind partial
        } else {
            set kind placement
        }
        lappend rows [list $kind {*}[box [$blockage getBBox]] -]
    }
    foreach instance [$block getInsts] {
        set halo [$instance getHalo]
        if {$halo eq "NULL"} continue
        set box [$instance getBBox]
        lappend rows [list halo [um [expr {[$box xMin] - [$halo xMin]}]] [um [expr {[$box yMin] - [$halo yMin]}]] \
            [um [expr {[$box xMax] + [$halo xMax]}]] [um [expr {[$box yMax] + [$halo yMax]}]] [plain [$instance getName]]]
    }
    table [file join $stage blockages.tsv] {kind x0 y0 x1 y1 owner} $rows
}

# NETLIST CHECK

# Fill, decap, tap and antenna masters
proc pk::export::aside_masters {} {
    set aside {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
                dict set aside [$master getName] 1
            }
        }
    }
    return $aside
}

proc pk::export::check_netlist {setup stage} {
    set written [file join $stage current.v]
    write_verilog $written
    set aside [aside_masters]
    set top [dict get $setup top]
    set current [dict get $setup current]
    set database [flat_netlist [verilog_modules $written] $top $aside $written]
    set given [flat_netlist [verilog_modules $current] $top $aside $current]
    set differences [compare_netlists $database $given [file tail $current]]
    if {[llength $differences]} {
        set count [llength $differences]
        set heading [expr {$count > 10 ? "in $count places, the first ten" : "in $count places"}]
        pk::input_error "current netlist $current differs from database [dict get $setup odb]\
            $heading:\n  [join [lrange $differences 0 9] "\n  "]"
    }
}

# VERILOG READER

# Netlist tokens, escapes removed
proc pk::export::verilog_tokens {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text
    set tokens {}
    foreach token [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S} $text] {
        if {[string index $token 0] eq "\\"} {
            lappend tokens [list name [string range $token 1 end]]
        } elseif {[regexp {^[A-Za-z_]} $token]} {
            lappend tokens [list name $token]
        } else {
            lappend tokens [list mark $token]
        }
    }
    return $tokens
}

# {module {ports {name ...} ranges {net {msb lsb}} instances {{master name {pin expression}}} assigns {{left right}}}}
proc pk::export::verilog_modules {path} {
    set tokens [verilog_tokens $path]
    set count [llength $tokens]
    set modules {}
    set at 0
    while {$at < $count} {
        lassign [lindex $tokens $at] type word
        if {$type ne "name" || $word ne "module"} {
            pk::input_error "$path: expected module, found \"$word\""
        }
        set module [lindex $tokens [incr at] 1]
        set ports {}
        set ranges {}
        set instances {}
        set assigns {}
        incr at
        if {[lindex $tokens $at 1] eq "("} {
            incr at
            while {[lindex $tokens $at 1] ne ")"} {
                lassign [lindex $tokens $at] type word
                if {$type eq "name" && $word ni {input output inout wire}} { lappend ports $word }
                incr at
                if {$at >= $count} { pk::input_error "$path: module $module has an unended port list" }
            }
            incr at
        }
        if {[lindex $tokens $at 1] ne ";"} { pk::input_error "$path: module $module: expected ;" }
        incr at
        while {1} {
            if {$at >= $count} { pk::input_error "$path: module $module has no endmodule" }
            lassign [lindex $tokens $at] type word
            if {$word eq "endmodule"} {
                incr at
                break
            }
            set statement {}
            while {[lindex $tokens $at 1] ne ";"} {
                lappend statement [lindex $tokens $at]
                if {[incr at] >= $count} { pk::input_error "$path: module $module: statement without ;" }
            }
            incr at
            set head [lindex $statement 0 1]
            switch -- $head {
                input - output - inout - wire - tri - reg - supply0 - supply1 {
                    set rest [lrange $statement 1 end]
                    set range {}
                    if {[lindex $rest 0 1] eq "\["} {
                        set range [list [lindex $rest 1 1] [lindex $rest 3 1]]
                        set rest [lrange $rest 5 end]
                    }
                    foreach token $rest {
                        if {[lindex $token 0] eq "name"} {
                            dict set ranges [lindex $token 1] $range
                        }
                    }
                }
                assign {
                    set equal [lsearch -exact -index 1 $statement =]
                    lappend assigns [list [lrange $statement 1 $equal-1] [lrange $statement $equal+1 end]]
                }
                parameter - localparam - timeunit - timeprecision {}
                default {
                    lappend instances [verilog_instance $path $module $statement]
                }
            }
        }
        dict set modules $module [dict create ports $ports ranges $ranges instances $instances assigns $assigns]
    }
    return $modules
}

proc pk::export::verilog_instance {path module statement} {
    set master [lindex $statement 0 1]
    set at 1
    if {[lindex $statement $at 1] eq "#"} {
        set depth 0
        incr at
        while {1} {
            set mark [lindex $statement $at 1]
            if {$mark eq "("} { incr depth }
            if {$mark eq ")" && [incr depth -1] == 0} break
            incr at
        }
        incr at
    }
    lassign [lindex $statement $at] type name
    if {$type ne "name" || [lindex $statement $at+1 1] ne "("} {
        pk::input_error "$path: module $module: can't read the statement beginning \"$master $name\""
    }
    set connections {}
    set at [expr {$at + 2}]
    set end [expr {[llength $statement] - 1}]
    while {$at < $end} {
        if {[lindex $statement $at 1] eq ","} {
            incr at
            continue
        }
        if {[lindex $statement $at 1] ne "."} {
            pk::input_error "$path: instance $name connects by position, which is not supported"
        }
        set pin [lindex $statement $at+1 1]
        set depth 0
        set start [expr {$at + 3}]
        set at [expr {$at + 2}]
        while {1} {
            set mark [lindex $statement $at 1]
            if {$mark eq "("} { incr depth }
            if {$mark eq ")" && [incr depth -1] == 0} break
            incr at
        }
        lappend connections $pin [lrange $statement $start $at-1]
        incr at
    }
    return [list $master $name $connections]
}

# Bits of a net expression, MSB first
proc pk::export::expression_bits {tokens ranges} {
    set bits {}
    set at 0
    set count [llength $tokens]
    while {$at < $count} {
        lassign [lindex $tokens $at] type word
        if {$type eq "name"} {
            if {[lindex $tokens $at+1 1] eq "\["} {
                set high [lindex $tokens $at+2 1]
                if {[lindex $tokens $at+3 1] eq ":"} {
                    set low [lindex $tokens $at+4 1]
                    set at [expr {$at + 6}]
                } else {
                    set low $high
                    set at [expr {$at + 4}]
                }
                set step [expr {$high >= $low ? -1 : 1}]
                for {set index $high} {1} {incr index $step} {
                    lappend bits "$word\[$index\]"
                    if {$index == $low} break
                }
                continue
            }
            set range [expr {[dict exists $ranges $word] ? [dict get $ranges $word] : {}}]
            if {[llength $range]} {
                lassign $range high low
                set step [expr {$high >= $low ? -1 : 1}]
                for {set index $high} {1} {incr index $step} {
                    lappend bits "$word\[$index\]"
                    if {$index == $low} break
                }
            } else {
                lappend bits $word
            }
        } elseif {[regexp {^([0-9]*)'[sS]?([bBoOdDhH])(.*)$} $word -> width base digits]} {
            lappend bits {*}[constant_bits $width $base $digits]
        } elseif {[regexp {^[0-9]+$} $word] && [lindex $tokens $at+1 1] eq "\{"} {
            set depth 0
            set start [expr {$at + 2}]
            set close $start
            for {set scan [expr {$at + 1}]} {$scan < $count} {incr scan} {
                set mark [lindex $tokens $scan 1]
                if {$mark eq "\{"} { incr depth }
                if {$mark eq "\}" && [incr depth -1] == 0} { set close $scan; break }
            }
            set inner [expression_bits [lrange $tokens $start $close-1] $ranges]
            for {set copy 0} {$copy < $word} {incr copy} { lappend bits {*}$inner }
            set at $close
        } elseif {[regexp {^[0-9]+$} $word]} {
            lappend bits {*}[constant_bits 32 d $word]
        }
        incr at
    }
    return $bits
}

proc pk::export::constant_bits {width base digits} {
    set digits [string tolower [string map {_ {}} $digits]]
    switch -- [string tolower $base] {
        b { set binary $digits }
        h { set binary [join [lmap digit [split $digits {}] {
                expr {$digit in {x z ?} ? "xxxx" : [format %04b [scan $digit %x]]}
            }] {}] }
        o { set binary [join [lmap digit [split $digits {}] {
                expr {$digit in {x z ?} ? "xxx" : [format %03b $digit]}
            }] {}] }
        d { set binary [format %b $digits] }
    }
    if {$width eq ""} { set width [string length $binary] }
    set binary [string range [string repeat 0 $width]$binary end-[expr {$width - 1}] end]
    lmap bit [split $binary {}] { expr {$bit in {0 1} ? "'$bit" : "'x"} }
}

# Flat view {cells {instance master} ports {name ...} pins {pin members}}, where the members of a
# pin are every instance pin and port on its net, sorted.
proc pk::export::flat_netlist {modules top aside path} {
    if {![dict exists $modules $top]} {
        pk::input_error "$path has no module $top"
    }
    variable parent
    array unset parent
    set cells {}
    set pins {}

    # Top ports name their own nets
    set definition [dict get $modules $top]
    set ports {}
    foreach port [dict get $definition ports] {
        foreach bit [expression_bits [list [list name $port]] [dict get $definition ranges]] {
            dict set ports $bit $bit
        }
    }
    flatten $modules $top {} {} cells pins $aside

    # Members of each net
    set members {}
    dict for {pin net} $pins {
        dict lappend members [find $net] $pin
    }
    dict for {port net} $ports {
        dict lappend members [find $net] port:$port
    }
    set joined {}
    dict for {net list} $members {
        set label [lsort $list]
        foreach member $list { dict set joined $member $label }
    }
    set result [dict create cells $cells ports [dict keys $ports] pins {}]
    dict for {pin net} $pins {
        dict set result pins $pin [dict get $joined $pin]
    }
    foreach port [dict keys $ports] {
        dict set result pins port:$port [dict get $joined port:$port]
    }
    return $result
}

proc pk::export::find {net} {
    variable parent
    set root $net
    while {[info exists parent($root)]} { set root $parent($root) }
    while {$net ne $root} {
        set next $parent($net)
        set parent($net) $root
        set net $next
    }
    return $root
}

proc pk::export::join_nets {one other} {
    variable parent
    set one [find $one]
    set other [find $other]
    if {$one ne $other} { set parent($other) $one }
}

proc pk::export::flatten {modules module prefix bindings cellsVar pinsVar aside} {
    upvar 1 $cellsVar cells $pinsVar pins
    set definition [dict get $modules $module]
    set ranges [dict get $definition ranges]
    dict for {bit net} $bindings {
        join_nets $prefix$bit $net
    }
    foreach assign [dict get $definition assigns] {
        lassign $assign left right
        foreach target [expression_bits $left $ranges] source [expression_bits $right $ranges] {
            if {$target ne "" && $source ne ""} {
                join_nets [local $prefix $target] [local $prefix $source]
            }
        }
    }
    foreach instance [dict get $definition instances] {
        lassign $instance master name connections
        if {[dict exists $aside $master]} continue
        if {[dict exists $modules $master]} {
            set inner [dict get $modules $master]
            set bound {}
            foreach {pin expression} $connections {
                set formal [expression_bits [list [list name $pin]] [dict get $inner ranges]]
                foreach bit $formal actual [expression_bits $expression $ranges] {
                    if {$bit ne "" && $actual ne ""} { dict set bound $bit [local $prefix $actual] }
                }
            }
            flatten $modules $master $prefix$name/ $bound cells pins $aside
            continue
        }
        dict set cells $prefix$name $master
        foreach {pin expression} $connections {
            set bits [expression_bits $expression $ranges]
            set width [llength $bits]
            set index $width
            foreach bit $bits {
                incr index -1
                set label [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
                dict set pins $prefix$name/$label [local $prefix $bit]
            }
        }
    }
}

# Constants are shared by the whole netlist, every other net belongs to its module instance.
proc pk::export::local {prefix bit} {
    expr {[string index $bit 0] eq "'" ? "const$bit" : "$prefix$bit"}
}

proc pk::export::compare_netlists {database given label} {
    set differences {}
    set cells [dict get $database cells]
    set other [dict get $given cells]
    foreach name [lsort [dict keys $cells]] {
        if {![dict exists $other $name]} {
            lappend differences "instance $name ([dict get $cells $name]) is in the database but not in $label"
        } elseif {[dict get $cells $name] ne [dict get $other $name]} {
            lappend differences "instance $name is [dict get $cells $name] in the database and [dict get $other $name] in $label"
        }
    }
    foreach name [lsort [dict keys $other]] {
        if {![dict exists $cells $name]} {
            lappend differences "instance $name ([dict get $other $name]) is in $label but not in the database"
        }
    }
    foreach port [lsort [dict get $database ports]] {
        if {$port ni [dict get $given ports]} { lappend differences "port $port is in the database but not in $label" }
    }
    foreach port [lsort [dict get $given ports]] {
        if {$port ni [dict get $database ports]} { lappend differences "port $port is in $label but not in the database" }
    }

    # Connections are compared over the instances that both sides hold, so that a missing
    # instance is reported once and not again at every net it touches.
    set pins [dict get $database pins]
    set theirs [dict get $given pins]
    set reported {}
    foreach pin [lsort [dict keys [dict merge $pins $theirs]]] {
        set instance [file dirname $pin]
        if {![string match port:* $pin] && (![dict exists $cells $instance] || ![dict exists $other $instance])} continue
        set ours [expr {[dict exists $pins $pin] ? [shared [dict get $pins $pin] $cells $other] : {}}]
        set their [expr {[dict exists $theirs $pin] ? [shared [dict get $theirs $pin] $cells $other] : {}}]
        if {$ours eq $their || [dict exists $reported $ours] || [dict exists $reported $their]} continue
        dict set reported $ours 1
        dict set reported $their 1
        set only_ours [lmap member $ours { if {$member in $their} continue; set member }]
        set only_theirs [lmap member $their { if {$member in $ours} continue; set member }]
        set text "net of [string map {port: {port }} $pin]"
        if {[llength $only_ours]} { append text " joins [members $only_ours] only in the database" }
        if {[llength $only_ours] && [llength $only_theirs]} { append text " and" }
        if {[llength $only_theirs]} { append text " joins [members $only_theirs] only in $label" }
        lappend differences $text
    }
    return $differences
}

proc pk::export::shared {members cells other} {
    lmap member $members {
        set instance [file dirname $member]
        if {![string match port:* $member] && (![dict exists $cells $instance] || ![dict exists $other $instance])} continue
        set member
    }
}

proc pk::export::members {list} {
    if {![llength $list]} { return "nothing" }
    set shown [lmap member [lrange $list 0 3] { string map {port: {port }} $member }]
    set text "{[join $shown {, }]"
    if {[llength $list] > 4} { append text ", and [expr {[llength $list] - 4}] more" }
    return "$text}"
}
