#!/usr/bin/env tclsh
package require json

set usage "usage: judge.tcl -eco DIR -changes {01 02 ...}"
set eco ""
set changes {}
if {[llength $argv] % 2} { puts stderr $usage; exit 2 }
foreach {option value} $argv {
    switch -- $option {
        -eco { set eco $value }
        -changes { set changes $value }
        default { puts stderr "unknown option $option\n$usage"; exit 2 }
    }
}
if {$eco eq "" || ![llength $changes]} { puts stderr $usage; exit 2 }
set cases [concat $changes combined]

# INPUT PROBLEMS
# A missing file or a section that can't be read is recorded and printed, the
# bar that needed it is not met, and the judge exits with code 2.
set problems {}

proc problem {text} {
    lappend ::problems $text
    puts "ERROR: $text"
}

proc read_text {path} {
    if {![file isfile $path]} {
        problem "$path is missing"
        return ""
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc read_report {path} {
    set text [read_text $path]
    if {$text eq ""} { return "" }
    if {[catch {json::json2dict $text} report]} {
        problem "$path: not JSON ($report)"
        return ""
    }
    foreach key {verdict checks figures} {
        if {![dict exists $report $key]} {
            problem "$path: no $key"
            return ""
        }
    }
    dict set report path $path
    return $report
}

proc check_of {report check} {
    if {$report eq ""} { return "" }
    if {![dict exists $report checks $check status]} {
        problem "[dict get $report path]: check $check was not run"
        return ""
    }
    return [dict get $report checks $check]
}

proc status_of {report check} {
    set result [check_of $report $check]
    if {$result eq ""} { return missing }
    return [dict get $result status]
}

proc figure_of {report name} {
    if {$report eq ""} { return "" }
    if {![dict exists $report figures $name] || ![string is double -strict [dict get $report figures $name]]} {
        problem "[dict get $report path]: no figure $name"
        return ""
    }
    return [dict get $report figures $name]
}

# The number that an item's text begins with, such as "0 nets break an antenna rule"
proc item_count {report check item} {
    set result [check_of $report $check]
    if {$result eq ""} { return "" }
    foreach entry [dict get $result items] {
        if {[dict get $entry name] eq $item} {
            if {[regexp {^(\d+) } [dict get $entry text] -> count]} { return $count }
            problem "[dict get $report path]: $check/$item reads \"[dict get $entry text]\", with no count"
            return ""
        }
    }
    problem "[dict get $report path]: $check has no item $item"
    return ""
}

# Names of the failing items of a check
proc failing_items {report check} {
    set result [check_of $report $check]
    if {$result eq ""} { return "" }
    set names {}
    foreach entry [dict get $result items] {
        if {[dict get $entry status] ne "pass"} { lappend names [dict get $entry name] }
    }
    return $names
}

# Per-rule DRC counts, from items named rule/NAME
proc drc_rules {report} {
    set rules {}
    set result [check_of $report drc]
    if {$result eq ""} { return "" }
    foreach entry [dict get $result items] {
        if {![string match rule/* [dict get $entry name]]} continue
        if {![regexp {^(\d+) } [dict get $entry text] -> count]} {
            problem "[dict get $report path]: [dict get $entry name] reads \"[dict get $entry text]\", with no count"
            continue
        }
        dict set rules [string range [dict get $entry name] 5 end] $count
    }
    return $rules
}

proc read_tsv {path header} {
    set text [read_text $path]
    if {$text eq ""} { return "" }
    set lines [split [string trimright $text \n] \n]
    if {[lindex $lines 0] ne [join $header \t]} {
        problem "$path: header is not \"[join $header { }]\""
        return ""
    }
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            problem "$path line $number: [llength $fields] fields, [llength $header] expected"
            return ""
        }
        set row {}
        foreach key $header value $fields { dict set row $key $value }
        lappend rows $row
    }
    return $rows
}

proc read_count {path} {
    set text [read_text $path]
    if {$text eq ""} { return "" }
    if {![regexp -line {^counted\s+(\d+)$} $text -> counted]} {
        problem "$path: no counted line"
        return ""
    }
    return $counted
}

# TIMING
# signoff names the folder of its timing reports in a note of the slack check
# only when the check fails. Otherwise they are in timing/ beside report.json.
# Each sta.tsv holds the worst path end of every endpoint in each path group.
# The worst slack of each endpoint and side (max, min) is kept.
proc slack_tables {report} {
    set result [check_of $report slack]
    if {$result eq ""} { return "" }
    set folder [file join [file dirname [dict get $report path]] timing]
    foreach note [dict get $result notes] {
        regexp {(\S+)/MODE/CORNER/setup\.rpt} $note -> folder
    }
    set scenarios {}
    foreach entry [dict get $result items] {
        lassign [split [dict get $entry name] /] - mode corner
        if {$corner ne "" && ([string match slow* $corner] || [string match fast* $corner])} {
            dict set scenarios $mode $corner 1
        }
    }
    if {![dict size $scenarios]} {
        problem "[dict get $report path]: no slack item of a slow or fast corner"
        return ""
    }
    set tables {}
    dict for {mode corners} $scenarios {
        foreach corner [dict keys $corners] {
            set path [file join $folder $mode $corner sta.tsv]
            set text [read_text $path]
            if {$text eq ""} { return "" }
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
                    problem "$path line $number: not a slack row"
                    return ""
                }
                set key [list $side [string map {\\ {}} $endpoint]]
                if {![dict exists $table $key] || $slack < [lindex [dict get $table $key] 0]} {
                    dict set table $key [list $slack $role]
                }
            }
            if {!$complete || ![dict size $table]} {
                problem "$path: cut short or without slack rows"
                return ""
            }
            dict set tables $mode $corner $table
        }
    }
    return $tables
}

proc totals {table side} {
    set wns 0.0
    set tns 0.0
    dict for {key value} $table {
        if {[lindex $key 0] ne $side} continue
        set slack [lindex $value 0]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            if {$slack < $wns} { set wns $slack }
        }
    }
    return [list $wns $tns]
}

proc ns {value} {
    if {$value eq ""} { return - }
    return [format %.4f $value]
}

# INPUTS
set start [read_report [file join $eco start-signoff report.json]]
set rerun [read_report [file join $eco rerun signoff report.json]]
set rerun_timing [slack_tables $rerun]
set start_timing [slack_tables $start]
foreach case $cases {
    dict set tool $case [read_report [file join $eco $case signoff report.json]]
    dict set tool_count $case [read_count [file join $eco $case count.txt]]
    dict set baseline_count $case [read_count [file join $eco baseline $case count.txt]]
    dict set baseline_equiv $case [read_report [file join $eco baseline $case equiv report.json]]
}
set baseline_routed [read_report [file join $eco baseline combined signoff report.json]]
set met {}

# BAR 1
puts "\nBAR 1: EQUAL TO THE REVISED NETLIST (signoff equiv)"
puts [format "%-10s %-8s %-8s" case tool baseline]
set bar 1
foreach case $cases {
    set mine [status_of [dict get $tool $case] equiv]
    set theirs [status_of [dict get $baseline_equiv $case] equiv]
    puts [format "%-10s %-8s %-8s" $case $mine $theirs]
    if {$mine ne "pass"} { set bar 0 }
}
set routed [status_of $baseline_routed equiv]
puts "baseline combined drop after routing: $routed"
dict set met 1 $bar

# BAR 2
puts "\nBAR 2: COUNTED CELLS AGAINST THE BASELINE (penknife count, applied databases)"
puts [format "%-10s %8s %8s" case tool baseline]
set bar 1
set tool_sum 0
set baseline_sum 0
foreach case $cases {
    set mine [dict get $tool_count $case]
    set theirs [dict get $baseline_count $case]
    puts [format "%-10s %8s %8s" $case [expr {$mine eq "" ? "-" : $mine}] [expr {$theirs eq "" ? "-" : $theirs}]]
    if {$mine eq "" || $theirs eq ""} {
        set bar 0
        continue
    }
    if {$case ne "combined"} {
        incr tool_sum $mine
        incr baseline_sum $theirs
    }
}
foreach case $cases {
    if {[status_of [dict get $baseline_equiv $case] equiv] ne "pass"} {
        puts "the baseline of $case is not proved equal, so its count is no reference"
        set bar 0
    }
}
puts [format "%-10s %8d %8d" sum $tool_sum $baseline_sum]
foreach {name mine theirs} [list "sum of the changes" $tool_sum $baseline_sum \
        "combined drop" [dict get $tool_count combined] [dict get $baseline_count combined]] {
    if {$mine eq "" || $theirs eq "" || $theirs == 0} {
        puts "$name: not decided"
        set bar 0
        continue
    }
    set lower [expr {100.0 * ($theirs - $mine) / $theirs}]
    set enough [expr {$mine <= 0.7 * $theirs}]
    puts [format "%s: tool %d, baseline %d, %.1f%% lower, %s" $name $mine $theirs $lower \
        [expr {$enough ? "at least 30% lower" : "NOT 30% lower"}]]
    if {!$enough} { set bar 0 }
}
dict set met 2 $bar

# BAR 3
puts "\nBAR 3: TIMING AGAINST THE NO-EDIT RERUN (signoff timing, slow and fast corners)"
set bar [expr {$rerun_timing ne ""}]
foreach case $cases {
    set timing [slack_tables [dict get $tool $case]]
    if {$timing eq "" || $rerun_timing eq ""} {
        puts "$case: not decided"
        set bar 0
        continue
    }
    set broken 0
    set lines {}
    dict for {mode corners} $rerun_timing {
        dict for {corner reference} $corners {
            if {![dict exists $timing $mode $corner]} {
                problem "$case: no timing of $mode at $corner"
                set broken 1
                continue
            }
            set table [dict get $timing $mode $corner]
            dict for {key value} $table {
                lassign $value slack role
                if {$slack >= 0} continue
                if {![dict exists $reference $key]} {
                    lappend lines [format "  %s %s %-12s %s %s (new endpoint)" $mode $corner $role [lindex $key 1] [ns $slack]]
                    incr broken
                } elseif {[lindex [dict get $reference $key] 0] >= 0} {
                    lappend lines [format "  %s %s %-12s %s %s (rerun %s)" $mode $corner $role [lindex $key 1] \
                        [ns $slack] [ns [lindex [dict get $reference $key] 0]]]
                    incr broken
                }
            }
            foreach {side check} {max setup min hold} {
                lassign [totals $reference $side] wns_rerun tns_rerun
                lassign [totals $table $side] wns tns
                set worse [expr {$wns < $wns_rerun || $tns < $tns_rerun}]
                if {$worse} { incr broken }
                lappend lines [format "  %-5s %-16s %-5s WNS %9s (rerun %9s)  TNS %10s (rerun %10s)  %s" \
                    $mode $corner $check [ns $wns] [ns $wns_rerun] [ns $tns] [ns $tns_rerun] \
                    [expr {$worse ? "WORSE" : "ok"}]]
            }
        }
    }
    puts "$case: [expr {$broken ? "not met" : "met"}]"
    puts [join $lines \n]
    if {$broken} { set bar 0 }
}
dict set met 3 $bar

# BAR 4
puts "\nBAR 4: PLACEMENT, DRC, ANTENNAS, ELECTRICAL LIMITS AND AREA AGAINST THE START"
set start_area [figure_of $start cell_area_um2]
set start_drc [figure_of $start drc_violations]
set start_rules [drc_rules $start]
set start_antenna [item_count $start antenna nets]
set start_routing {}
foreach item {opens shorts rules} {
    dict set start_routing $item [item_count $start routing $item]
}
puts [format "%-10s %-9s %5s %5s %5s %5s %5s %8s" case placement drc antenna opens shorts rules area]
puts [format "%-10s %-9s %5s %5s %5s %5s %5s %8s" start [status_of $start placement] $start_drc $start_antenna \
    {*}[dict values $start_routing] [format %.0f $start_area]]
set bar 1
foreach case $cases {
    set report [dict get $tool $case]
    set placement [status_of $report placement]
    set drc [figure_of $report drc_violations]
    set antenna [item_count $report antenna nets]
    set routing {}
    foreach item {opens shorts rules} {
        dict set routing $item [item_count $report routing $item]
    }
    set area [figure_of $report cell_area_um2]
    set growth ""
    if {$area ne "" && $start_area ne ""} {
        set growth [expr {100.0 * ($area - $start_area) / $start_area}]
    }
    set faults {}
    if {$placement ne "pass"} { lappend faults "placement $placement" }
    foreach {name value reference} [list drc $drc $start_drc antenna $antenna $start_antenna] {
        if {$value eq "" || $reference eq ""} {
            lappend faults "$name not read"
        } elseif {$value > $reference} {
            lappend faults "$name [expr {$value - $reference}] more"
        }
    }
    dict for {rule count} [drc_rules $report] {
        set before [expr {[dict exists $start_rules $rule] ? [dict get $start_rules $rule] : 0}]
        if {$count > $before} { lappend faults "$rule $count against $before" }
    }
    dict for {item count} $routing {
        set before [dict get $start_routing $item]
        if {$count eq "" || $before eq ""} {
            lappend faults "routing $item not read"
        } elseif {$count > $before} {
            lappend faults "routing $item $count against $before"
        }
    }
    if {[check_of $report electrical] eq "" || [check_of $start electrical] eq ""} {
        lappend faults "electrical not read"
    } else {
        foreach item [failing_items $report electrical] {
            if {$item ni [failing_items $start electrical]} { lappend faults "electrical $item" }
        }
    }
    if {$growth eq ""} {
        lappend faults "area not read"
    } elseif {$growth >= 3.0} {
        lappend faults "area up [format %.2f $growth]%"
    }
    puts [format "%-10s %-9s %5s %5s %5s %5s %5s %8s  %s" $case $placement $drc $antenna \
        {*}[dict values $routing] [expr {$growth eq "" ? "-" : [format %+.3f%% $growth]}] \
        [expr {[llength $faults] ? [join $faults {, }] : "met"}]]
    if {[llength $faults]} { set bar 0 }
}
dict set met 4 $bar

# RUN TIME
puts "\nRUN TIME OF EXPORT, PLAN AND APPLY (penknife run, time.tsv)"
set bar 1
foreach case $cases {
    set seconds ""
    foreach row [read_tsv [file join $eco $case run time.tsv] {step seconds}] {
        if {[dict get $row step] eq "total"} { set seconds [dict get $row seconds] }
    }
    if {$seconds eq "" || ![string is double -strict $seconds]} {
        puts "$case: no total"
        set bar 0
        continue
    }
    puts [format "%-10s %7.1f s" $case $seconds]
    if {$seconds >= 1800} { set bar 0 }
}
dict set met time $bar

# CORRELATION
# Each predicted endpoint and side is compared with its signed-off slack. Where
# the start's worst slack at the endpoint lies below the row's reference (or
# below its prediction, for a new group), another timing group is worst there
# and the row is listed but not judged.
puts "\nCORRELATION OF PREDICTED AND SIGNED-OFF SLACK (ns)"
set within 0
set outside 0
set unjudged 0
set row_format "  %-5s %-16s %-44s %-8s %9s %9s %8s %7s %s"
foreach case $cases {
    set predicted [read_tsv [file join $eco $case run plan predicted.tsv] \
        {mode corner endpoint check group reference delta margin predicted new}]
    set timing [slack_tables [dict get $tool $case]]
    if {$predicted eq "" || $timing eq "" || $start_timing eq ""} {
        puts "$case: not read"
        incr unjudged
        continue
    }
    puts $case
    puts [format $row_format mode corner endpoint check predicted signed error margin within]
    set worst {}
    set unknown {}
    foreach row $predicted {
        set mode [dict get $row mode]
        set check [dict get $row check]
        switch -- $check {
            setup - recovery { set side max }
            hold - removal { set side min }
            default {
                dict incr unknown $check
                continue
            }
        }
        set corner ""
        if {[dict exists $timing $mode]} {
            foreach name [dict keys [dict get $timing $mode]] {
                if {[string match "[dict get $row corner]_*" $name]} { set corner $name }
            }
        }
        if {$corner eq ""} {
            problem "$case: predicted corner [dict get $row corner] of $mode has no signed-off timing"
            continue
        }
        set base [expr {[dict get $row reference] eq "-" ? [dict get $row predicted] : [dict get $row reference]}]
        set key [list $mode $corner $side [dict get $row endpoint] $check]
        if {![dict exists $worst $key] || [dict get $row predicted] < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list [dict get $row predicted] [dict get $row margin] $base]
        }
    }
    dict for {check count} $unknown {
        problem "$case: $count predicted rows have the check \"$check\", which the formats do not give"
    }
    dict for {key value} $worst {
        lassign $key mode corner side endpoint check
        lassign $value predicted margin base
        set table [dict get $timing $mode $corner]
        if {![dict exists $table [list $side $endpoint]]} {
            puts [format $row_format $mode $corner $endpoint $check [ns $predicted] - - $margin "not timed"]
            incr outside
            continue
        }
        set signed [lindex [dict get $table [list $side $endpoint]] 0]
        set error [expr {$signed - $predicted}]
        set start_key [list $side $endpoint]
        if {[dict exists $start_timing $mode $corner $start_key]
            && [lindex [dict get $start_timing $mode $corner $start_key] 0] < $base - 0.001} {
            set verdict "other group"
            incr unjudged
        } elseif {abs($error) <= $margin + 0.00005} {
            set verdict yes
            incr within
        } else {
            set verdict no
            incr outside
        }
        puts [format $row_format $mode $corner $endpoint $check [ns $predicted] [ns $signed] [ns $error] $margin $verdict]
    }
}
puts "$within within the margin, $outside outside it, $unjudged not judged"

# SUMMARY
puts "\nSUMMARY"
set names {1 "bar 1, equal" 2 "bar 2, 30% fewer cells" 3 "bar 3, timing" 4 "bar 4, layout" time "run time"}
foreach {key name} $names {
    puts [format "%-24s %s" $name [expr {[dict get $met $key] && ![llength $problems] ? "met" : "not met"}]]
}
if {[llength $problems]} {
    puts "[llength $problems] input problem(s), so no bar is met"
    exit 2
}
foreach {key name} $names {
    if {![dict get $met $key]} { exit 1 }
}
exit 0
