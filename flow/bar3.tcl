#!/usr/bin/env tclsh
# usage: bar3.tcl ECO_TIMING_DIR RERUN_TIMING_DIR
# Each folder is the --out of a signoff run with the timing group; its timing/MODE/CORNER/sta.tsv are read.

if {[llength $argv] != 2} {
    puts stderr "usage: bar3.tcl ECO_TIMING_DIR RERUN_TIMING_DIR"
    exit 2
}
lassign $argv eco_dir rerun_dir

# SLACK TABLES
# The worst slack of each endpoint and side, from every sta.tsv of the slow and fast corners.
proc read_tables {dir} {
    set tables {}
    foreach path [lsort [glob -nocomplain [file join $dir timing * * sta.tsv]]] {
        set corner [file tail [file dirname $path]]
        set mode [file tail [file dirname [file dirname $path]]]
        if {![string match slow* $corner] && ![string match fast* $corner]} continue
        set channel [open $path]
        set text [read $channel]
        close $channel
        set table {}
        set complete 0
        set number 0
        foreach line [split $text \n] {
            incr number
            if {$line eq "end"} { set complete 1 }
            if {![string match "slack\t*" $line]} continue
            set fields [split $line \t]
            lassign $fields - side role port slack endpoint
            if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
                puts stderr "$path line $number: not a slack row"
                exit 2
            }
            set key [list $side [string map {\\ {}} $endpoint]]
            if {![dict exists $table $key] || $slack < [dict get $table $key]} {
                dict set table $key $slack
            }
        }
        if {!$complete || ![dict size $table]} {
            puts stderr "$path: cut short or without slack rows"
            exit 2
        }
        dict set tables "$mode $corner" $table
    }
    if {![dict size $tables]} {
        puts stderr "$dir: no timing/MODE/CORNER/sta.tsv of a slow or fast corner"
        exit 2
    }
    return $tables
}

proc totals {table side} {
    set wns 0.0
    set tns 0.0
    dict for {key slack} $table {
        if {[lindex $key 0] ne $side} continue
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            if {$slack < $wns} { set wns $slack }
        }
    }
    return [list $wns $tns]
}

set eco [read_tables $eco_dir]
set rerun [read_tables $rerun_dir]

# COMPARISON
# Bar 3 is missed by an endpoint that met in the rerun and fails after the ECO,
# and by a WNS or TNS worse than the rerun's.
set missed 0
puts [format "%-8s %-18s %-5s %10s %10s %10s %10s %8s" mode corner check "WNS rerun" "WNS eco" "TNS rerun" "TNS eco" "newfail"]
foreach scenario [lsort [dict keys $rerun]] {
    if {![dict exists $eco $scenario]} {
        puts stderr "$eco_dir has no timing of $scenario"
        exit 2
    }
    set before [dict get $rerun $scenario]
    set after [dict get $eco $scenario]
    foreach side {max min} check {setup hold} {
        set failing {}
        dict for {key slack} $after {
            if {[lindex $key 0] ne $side || $slack >= 0} continue
            if {[dict exists $before $key] && [dict get $before $key] >= 0} {
                lappend failing "[lindex $key 1] [format %.4f $slack]"
            }
        }
        lassign [totals $before $side] wns_before tns_before
        lassign [totals $after $side] wns_after tns_after
        puts [format "%-8s %-18s %-5s %10.4f %10.4f %10.4f %10.4f %8d" {*}$scenario $check \
            $wns_before $wns_after $tns_before $tns_after [llength $failing]]
        foreach line [lrange $failing 0 4] { puts "    newly failing: $line" }
        if {[llength $failing] || $wns_after < $wns_before - 1e-6 || $tns_after < $tns_before - 1e-6} {
            incr missed
        }
    }
}
puts [expr {$missed ? "bar 3 missed in $missed scenario checks" : "bar 3 met"}]
exit [expr {$missed ? 1 : 0}]
