#!/usr/bin/env tclsh
# usage: correlate.tcl ?-export DIR? ?-rerun TIMING_DIR? PLAN_DIR TIMING_DIR OUT_TSV

proc fail {message} {
    puts stderr "correlate: $message"
    exit 1
}

set usage "usage: correlate.tcl ?-export DIR? ?-rerun TIMING_DIR? PLAN_DIR TIMING_DIR OUT_TSV"
set export_dir ""
set rerun_dir ""
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -export { set export_dir $value }
        -rerun { set rerun_dir $value }
        default { fail $usage }
    }
}
if {[llength $argv] != 3} { fail $usage }
lassign $argv plan_dir timing_dir out_path
if {$export_dir eq ""} {
    set export_dir [file join [file dirname [file normalize $plan_dir]] export]
}

# Predicted and margin are written to 0.1 ps, so a row is allowed that much
# below its bound before it counts as outside.
set rounding 0.0001

proc read_lines {path} {
    if {![file readable $path]} { fail "$path: missing or unreadable" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split [string trimright $text \n] \n]
}

proc number {text path line} {
    if {![string is double -strict $text]} { fail "$path line $line: '$text' is not a number" }
    return $text
}

# PREDICTED ROWS
set predicted_path [file join $plan_dir predicted.tsv]
set lines [read_lines $predicted_path]
set header {mode corner endpoint check group reference delta margin predicted new}
if {[split [lindex $lines 0] \t] ne $header} {
    fail "$predicted_path line 1: header is not '[join $header { }]'"
}
set rows {}
set endpoint_groups {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
        fail "$predicted_path line $number: [llength $fields] fields, expected [llength $header]"
    }
    lassign $fields mode corner endpoint check group reference delta margin predicted new
    if {$check ni {setup hold recovery removal}} { fail "$predicted_path line $number: unknown check '$check'" }
    if {$new ni {0 1}} { fail "$predicted_path line $number: new is '$new'" }
    if {$new == 0} { number $reference $predicted_path $number }
    number $margin $predicted_path $number
    number $predicted $predicted_path $number
    lappend rows [list $mode $corner $endpoint $check $group $reference $predicted $margin $new]
    dict set endpoint_groups [list $mode $corner $endpoint $check] $group [list $predicted $margin]
}
if {![llength $rows]} { fail "$predicted_path: no rows" }

# UNCHANGED GROUPS
# predicted.tsv lists only the groups that the patch changes. A group it left
# alone can still set the endpoint's worst slack, so its export slack is kept.
set scenarios [lsort -unique [lmap row $rows {lrange $row 0 1}]]
set exported {}
foreach scenario $scenarios {
    lassign $scenario mode corner
    set path [file join $export_dir endpoints_${mode}_${corner}.tsv]
    set lines [read_lines $path]
    if {[split [lindex $lines 0] \t] ne {pin group rf check clock required slack}} {
        fail "$path line 1: not an endpoints table"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 7} { fail "$path line $number: [llength $fields] fields, expected 7" }
        lassign $fields pin group - check - - slack
        if {$slack eq "-"} continue
        set key [list $mode $corner $pin $check]
        if {![dict exists $endpoint_groups $key]} continue
        number $slack $path $number
        if {![dict exists $exported $key $group] || $slack < [dict get $exported $key $group]} {
            dict set exported $key $group $slack
        }
    }
}

# SIGNED-OFF SLACK
# The worst slack of each endpoint and check over every path that signoff reports.
set roles {
    {max setup} setup
    {max {output setup}} setup
    {min hold} hold
    {min {output hold}} hold
    {max recovery} recovery
    {min removal} removal
}

proc signoff_folder {timing_dir mode corner} {
    set folders [glob -nocomplain -types d [file join $timing_dir timing $mode $corner] \
        [file join $timing_dir timing $mode ${corner}_*]]
    if {[llength $folders] != 1} {
        fail "$timing_dir: [llength $folders] timing folders match mode $mode corner $corner"
    }
    return [lindex $folders 0]
}

proc read_signoff {timing_dir mode corner} {
    global roles
    set path [file join [signoff_folder $timing_dir $mode $corner] sta.tsv]
    set table {}
    set complete 0
    set number 0
    foreach line [read_lines $path] {
        incr number
        if {$line eq "end"} { set complete 1 }
        if {![string match "slack\t*" $line]} continue
        set fields [split $line \t]
        lassign $fields - side role - slack endpoint
        if {[llength $fields] != 7 || ![dict exists $roles [list $side $role]] ||
            ![string is double -strict $slack]} {
            fail "$path line $number: not a slack row"
        }
        set key [list [string map {\\ {}} $endpoint] [dict get $roles [list $side $role]]]
        if {![dict exists $table $key] || $slack < [dict get $table $key]} {
            dict set table $key $slack
        }
    }
    if {!$complete || ![dict size $table]} { fail "$path: cut short or without slack rows" }
    return $table
}

set signed {}
foreach scenario $scenarios {
    dict set signed $scenario [read_signoff $timing_dir {*}$scenario]
}

set rerun {}
if {$rerun_dir ne ""} {
    foreach scenario $scenarios {
        dict set rerun $scenario [read_signoff $rerun_dir {*}$scenario]
    }
}

# COMPARISON
# An endpoint's bound is the lowest predicted-less-margin over its groups, an
# unchanged group's being its export slack, and its margin is what separates
# that bound from the predicted worst.
set channel [open $out_path w]
set row_count {}
set seen {}
set compared {}
puts $channel [join {mode corner endpoint check group kind reference predicted worst_predicted
    signed_off error margin within rerun} \t]
foreach row $rows {
    lassign $row mode corner endpoint check group reference predicted margin new
    set key [list $mode $corner $endpoint $check]
    set signed_table [dict get $signed [list $mode $corner]]
    if {![dict exists $signed_table [list $endpoint $check]]} {
        close $channel
        file delete $out_path
        fail "$timing_dir: no $check slack for $endpoint at $mode $corner"
    }
    set signed_off [dict get $signed_table [list $endpoint $check]]

    set worst Inf
    set bound Inf
    dict for {other figures} [dict get $endpoint_groups $key] {
        lassign $figures other_predicted other_margin
        set worst [expr {min($worst, $other_predicted)}]
        set bound [expr {min($bound, $other_predicted - $other_margin)}]
    }
    set export_groups [expr {[dict exists $exported $key] ? [dict get $exported $key] : {}}]
    dict for {other slack} $export_groups {
        if {[dict exists $endpoint_groups $key $other]} continue
        set worst [expr {min($worst, $slack)}]
        set bound [expr {min($bound, $slack)}]
    }
    set error [expr {$signed_off - $worst}]
    set endpoint_margin [expr {$worst - $bound}]
    set within [expr {$error >= -$endpoint_margin - $rounding ? "yes" : "no"}]

    if {$new} {
        set kind new_endpoint
    } elseif {![dict exists $export_groups $group]} {
        set kind new_group
    } else {
        set kind changed
    }
    set rerun_slack -
    if {[dict exists $rerun [list $mode $corner] [list $endpoint $check]]} {
        set rerun_slack [format %.4f [dict get $rerun [list $mode $corner] [list $endpoint $check]]]
    }
    puts $channel [join [list $mode $corner $endpoint $check $group $kind $reference $predicted \
        [format %.4f $worst] [format %.4f $signed_off] [format %.4f $error] \
        [format %.4f $endpoint_margin] $within $rerun_slack] \t]

    # one entry per endpoint, so that several groups are not counted twice
    set summary_key [list $mode $corner $check]
    dict incr row_count $summary_key
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    dict lappend compared $summary_key [list $error $endpoint_margin $within $endpoint $kind]
}
close $channel

# SUMMARY
puts "Each endpoint's signed-off slack, the worst that signoff reports for the check, is compared"
puts "with the worst predicted over its groups (unchanged groups at their export slack), because"
puts "signoff reports no slack per group. Error is signed-off minus predicted, in ns. Outside means"
puts "an error below minus the margin, and excess is how far below. Bare counts the endpoints"
puts "outside with a margin of zero, whose prediction is the reference unchanged."
puts ""
puts [format "%-5s %-5s %-9s %6s %9s %7s %5s %8s %8s %9s %9s  %s" mode corner check rows endpoints \
    outside bare excess "excess>0" "mean|err|" "worst err" "worst endpoint"]
set outside_total 0
foreach summary_key [lsort [dict keys $compared]] {
    set entries [dict get $compared $summary_key]
    set outside 0
    set bare 0
    set excess 0.0
    set margined_excess 0.0
    set sum 0.0
    set worst_entry {}
    set beyond {}
    foreach entry $entries {
        lassign $entry error margin within endpoint kind
        set sum [expr {$sum + abs($error)}]
        if {![llength $worst_entry] || abs($error) > abs([lindex $worst_entry 0])} {
            set worst_entry $entry
        }
        if {$within eq "yes"} continue
        incr outside
        set excess [expr {max($excess, -$error - $margin)}]
        if {$margin > 0} {
            set margined_excess [expr {max($margined_excess, -$error - $margin)}]
        } else {
            incr bare
        }
        lappend beyond [list [expr {-$error - $margin}] $endpoint $kind $error $margin]
    }
    incr outside_total $outside
    puts [format "%-5s %-5s %-9s %6d %9d %7d %5d %8.4f %8.4f %9.4f %9.4f  %s (%s)" {*}$summary_key \
        [dict get $row_count $summary_key] [llength $entries] $outside $bare \
        $excess $margined_excess [expr {$sum / [llength $entries]}] [lindex $worst_entry 0] \
        [lindex $worst_entry 3] [lindex $worst_entry 4]]

    # the worst three with a margin and the worst three without
    set beyond [lsort -real -decreasing -index 0 $beyond]
    set listed [lrange [lsearch -all -inline -exact -real -index 4 -not $beyond 0] 0 2]
    lappend listed {*}[lrange [lsearch -all -inline -exact -real -index 4 $beyond 0] 0 2]
    foreach entry $listed {
        lassign $entry excess endpoint kind error margin
        puts [format "    outside by %.4f: %s (%s), error %.4f, margin %.4f" $excess $endpoint $kind $error $margin]
    }
}

# UNTOUCHED ENDPOINTS
# How far the reroute alone moved every endpoint that the plan did not touch,
# signed-off result minus the no-edit rerun. No margin covers these.
if {$rerun_dir ne ""} {
    puts ""
    puts "Endpoints untouched by the plan, signed-off slack minus the no-edit rerun's, in ns. Moved"
    puts "counts changes over 1 ps, TNS d is the change of their summed negative slack, and"
    puts "unmatched counts endpoints in only one of the two runs."
    puts ""
    puts [format "%-5s %-5s %-9s %9s %7s %8s %9s %9s %9s %9s  %s" mode corner check endpoints \
        moved "mean|d|" "worst d" "best d" "TNS d" unmatched "worst endpoint"]
    foreach scenario $scenarios {
        set before [dict get $rerun $scenario]
        set after [dict get $signed $scenario]
        set figures {}
        foreach check {setup hold recovery removal} {
            dict set figures $check {count 0 moved 0 sum 0.0 loss 0.0 gain 0.0 tns 0.0 unmatched 0 endpoint -}
        }
        dict for {key slack} $after {
            lassign $key endpoint check
            if {[dict exists $endpoint_groups [list {*}$scenario $endpoint $check]]} continue
            if {![dict exists $before $key]} {
                dict incr figures $check unmatched
                continue
            }
            set old [dict get $before $key]
            set delta [expr {$slack - $old}]
            dict with figures $check {
                incr count
                set sum [expr {$sum + abs($delta)}]
                if {abs($delta) > 0.001} { incr moved }
                set tns [expr {$tns + min($slack, 0.0) - min($old, 0.0)}]
                set gain [expr {max($gain, $delta)}]
                if {$delta < $loss} {
                    set loss $delta
                    set endpoint "[lindex $key 0] [format %.4f $old] -> [format %.4f $slack]"
                }
            }
        }
        dict for {key slack} $before {
            lassign $key endpoint check
            if {![dict exists $after $key] &&
                ![dict exists $endpoint_groups [list {*}$scenario $endpoint $check]]} {
                dict with figures $check { incr unmatched }
            }
        }
        dict for {check values} $figures {
            dict with values {
                if {!$count && !$unmatched} continue
                puts [format "%-5s %-5s %-9s %9d %7d %8.4f %9.4f %9.4f %9.4f %9d  %s" {*}$scenario $check \
                    $count $moved [expr {$count ? $sum / $count : 0.0}] $loss $gain $tns $unmatched $endpoint]
            }
        }
    }
}

puts ""
if {$outside_total} {
    puts "correlation: $outside_total endpoint checks outside their margin"
    exit 3
}
puts "correlation: every endpoint check within its margin"
exit 0
