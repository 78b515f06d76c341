#!/usr/bin/env tclsh

set usage "usage: tclsh tests/faults/run.tcl \[-out DIR\] \[-jobs N\] \[-table FILE\] \[ID...\]"

set out build/faults
set jobs 3
set table ""
set only {}
for {set i 0} {$i < $argc} {incr i} {
    set argument [lindex $argv $i]
    switch -glob -- $argument {
        -out { set out [lindex $argv [incr i]] }
        -jobs { set jobs [lindex $argv [incr i]] }
        -table { set table [lindex $argv [incr i]] }
        -* {
            puts stderr $usage
            exit 2
        }
        default { lappend only $argument }
    }
}
if {![file isdirectory tests/faults]} {
    puts stderr "run from the top of the repository"
    exit 2
}
set out [file normalize $out]
file mkdir $out

set columns {id file line original operator faulted check seed}
set check_limit 900

proc note {text} {
    puts $text
    flush stdout
}

proc unescape {text} {
    return [string map [list \\\\ \\ \\t \t \\n \n] $text]
}

# Runs a command with its output in a log; returns 1 if it exits with 0.
proc run_logged {log directory limit args} {
    set command [list timeout -k 10 $limit {*}$args >& $log]
    set here [pwd]
    cd $directory
    set failed [catch {exec {*}$command}]
    cd $here
    return [expr {!$failed}]
}

proc copy_commit {destination} {
    file delete -force $destination
    file mkdir $destination
    exec git archive $::commit | tar -x -C $destination
}

proc read_lines {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split $text \n]
}

proc write_lines {path lines} {
    set handle [open $path w]
    puts -nonewline $handle [join $lines \n]
    close $handle
}

# Plants a row's fault under root; returns the file's clean lines, or
# nothing if the line's text is no longer in the file exactly once.
proc plant {fault root folder} {
    set path $root/[dict get $fault file]
    set index [expr {[dict get $fault line] - 1}]
    if {![file isfile $path]} { return {} }
    set lines [read_lines $path]
    set original [unescape [dict get $fault original]]

    # An edit above the line moves it; the row follows its text while that text stands once in the file
    if {[lindex $lines $index] ne $original} {
        set found [lsearch -all -exact $lines $original]
        if {[llength $found] != 1} { return {} }
        set index [lindex $found 0]
    }
    write_lines $path [lreplace $lines $index $index [unescape [dict get $fault faulted]]]

    set clean $folder/clean.[file tail $path]
    write_lines $clean $lines
    catch {exec diff -u $clean $path > $folder/fault.diff}
    file delete $clean
    return $lines
}

# TABLE
# The committed table is run, never a working copy that differs from it.

set commit [exec git rev-parse HEAD]
if {$table eq ""} {
    set table tests/faults/faults.tsv
    if {[catch {exec git diff --quiet HEAD -- $table}]} {
        puts stderr "$table differs from the last commit: commit the table before running it"
        exit 1
    }
    set rows [split [string trimright [exec git show HEAD:$table] \n] \n]
} else {
    note "note: $table is run as it is, not from the last commit"
    set rows [read_lines $table]
}
if {[split [lindex $rows 0] \t] ne $columns} {
    puts stderr "$table: header is not [join $columns ,]"
    exit 1
}
set faults {}
foreach row [lrange $rows 1 end] {
    if {$row eq ""} { continue }
    set fields [split $row \t]
    if {[llength $fields] != [llength $columns]} {
        puts stderr "$table: row has [llength $fields] fields: $row"
        exit 1
    }
    set fault [dict create]
    foreach column $columns field $fields {
        dict set fault $column $field
    }
    if {![llength $only] || [dict get $fault id] in $only} {
        lappend faults $fault
    }
}
if {![llength $faults]} {
    puts stderr "$table: no rows to run"
    exit 1
}

# Rows shown to be equivalent, with the argument for each
set equivalent [dict create]
if {![catch {exec git show HEAD:tests/faults/equivalent.tsv} text]} {
    foreach row [lrange [split [string trimright $text \n] \n] 1 end] {
        lassign [split $row \t] id reason
        dict set equivalent $id $reason
    }
}

# UNIT TESTS
# One copy of the commit keeps the engine's build. A fault in C++ is
# planted there and taken out again, so that only its file is recompiled.
# A fault in Tcl is planted in a copy of its own and run with that build,
# through the unit tests' PENKNIFE_DRIVER and PENKNIFE_TCL_DIR.

set engine $out/engine

proc ctest_results {log} {
    set results [dict create]
    set total -1
    foreach line [read_lines $log] {
        if {[regexp {^\s*\d+/(\d+) Test\s+#\d+: (\S+) \.*\**\s*(\S+)} $line -> total name status]} {
            dict set results $name [expr {$status eq "Passed" ? "pass" : "fail"}]
        }
    }
    if {$total < 0 || [dict size $results] != $total} {
        return -code error "ctest ran [dict size $results] of [expr {max($total, 0)}] tests (see $log)"
    }
    return $results
}

# The caller's tool paths are dropped, so every row's tests run the copy that holds its fault.
proc run_ctest {log environment args} {
    run_logged $log $::engine/cmake $::check_limit env -u PENKNIFE_ENGINE -u PENKNIFE_DRIVER -u PENKNIFE_TCL_DIR \
        {*}$environment ctest -j $::jobs {*}$args
    return [ctest_results $log]
}

proc build_engine {log} {
    return [run_logged $log $::engine 1800 cmake --build cmake -j $::jobs]
}

proc prepare_engine {} {
    global engine commit
    set stamp $engine/commit
    set reuse [expr {[file exists $stamp] && ![file exists $engine/planted] && [file isdirectory $engine/cmake]}]
    if {$reuse} {
        set handle [open $stamp]
        set reuse [expr {[string trim [read $handle]] eq $commit}]
        close $handle
    }
    if {!$reuse} {
        file delete -force $engine
        copy_commit $engine/tree
        if {![run_logged $engine/configure.log $engine 600 cmake -S tree -B cmake -DCMAKE_BUILD_TYPE=RelWithDebInfo]} {
            return -code error "the clean copy does not configure (see $engine/configure.log)"
        }
    }
    if {![build_engine $engine/build.log]} {
        return -code error "the clean copy does not build (see $engine/build.log)"
    }
    set handle [open $stamp w]
    puts $handle $commit
    close $handle
    return [run_ctest $engine/ctest.log {}]
}

proc caught_tests {clean faulted} {
    set caught {}
    dict for {name status} $clean {
        if {$status eq "pass" && [dict get $faulted $name] ne "pass"} {
            lappend caught $name
        }
    }
    return $caught
}

proc judge_ctest {fault folder} {
    global engine
    set path [dict get $fault file]

    if {[string match src/engine/* $path]} {
        set lines [plant $fault $engine/tree $folder]
        if {![llength $lines]} {
            return [list gone "line [dict get $fault line] no longer reads as the table says"]
        }
        close [open $engine/planted w]
        if {![build_engine $folder/build.log]} {
            set result [list "does not build" "see $folder/build.log"]
        } elseif {[catch {run_ctest $folder/ctest.log {}} faulted]} {
            set result [list error $faulted]
        }

        # Take the fault out again, with a new time stamp so that make sees it
        write_lines $engine/tree/$path $lines
        if {![build_engine $folder/rebuild.log]} {
            return -code error "the clean copy does not build again (see $folder/rebuild.log)"
        }
        file delete $engine/planted
        if {[info exists result]} { return $result }
    } elseif {[regexp {^(src/tcl|bin)/} $path]} {
        copy_commit $folder/tree
        if {![llength [plant $fault $folder/tree $folder]]} {
            return [list gone "line [dict get $fault line] no longer reads as the table says"]
        }
        set environment [list PENKNIFE_DRIVER=$folder/tree/bin/penknife PENKNIFE_TCL_DIR=$folder/tree/src/tcl/penknife \
            PENKNIFE_ENGINE=$engine/cmake/src/engine/penknife-engine]
        if {[catch {run_ctest $folder/ctest.log $environment} faulted]} {
            return [list error $faulted]
        }
    } else {
        return [list error "the unit tests take no fault in $path"]
    }

    set caught [caught_tests $::clean_tests $faulted]
    if {![llength $caught]} {
        return [list missed "every test that passes on the clean copy passes"]
    }

    # A test is counted only if it passes again on the clean copy, to keep a
    # flaky test from passing for a catch.
    set pattern "^([string map {. \\.} [join $caught |]])\$"
    if {[catch {run_ctest $folder/confirm.log {} -R $pattern} again]} {
        return [list error $again]
    }
    set confirmed {}
    foreach name $caught {
        if {[dict exists $again $name] && [dict get $again $name] eq "pass"} { lappend confirmed $name }
    }
    if {![llength $confirmed]} {
        return [list missed "the tests that failed also fail on the clean copy: [join $caught {, }]"]
    }
    return [list caught "[llength $confirmed] tests fail: [join [lrange $confirmed 0 4] {, }]"]
}

# EARLY CONSTRAINT CHECKS
# The block's reduced configuration is synthesised from the copy, and the
# sign-off tool's early run reads the copy's SDC on that netlist. The run
# takes seconds and needs no layout.

proc early_items {report} {
    set script {
import json, sys
report = json.load(open(sys.argv[1]))
print("verdict\t" + report["verdict"])
for check, body in report["checks"].items():
    print("\t".join([check, "-", body["status"]]))
    for item in body["items"]:
        print("\t".join([check, item["name"], item["status"]]))
}
    set items [dict create]
    foreach line [split [exec python3 -c $script $report] \n] {
        lassign [split $line \t] check item status
        if {$check eq "verdict"} {
            set verdict $item
        } else {
            dict set items $check\t$item $status
        }
    }
    if {![info exists verdict] || $verdict eq "ERROR" || ![dict size $items]} {
        return -code error "$report has no verdict or no checks"
    }
    return $items
}

proc run_early {block folder} {
    set config [file normalize $folder/tree/tests/cases/$block/flow/config.mk]
    set variable [string toupper $block]_CONFIG
    if {![file exists $config] || ![file exists $folder/tree/signoff/$block.toml]} {
        return -code error "no flow settings or sign-off configuration for block $block"
    }

    # Only the Yosys netlist is made. The flow's next step reads the SDC
    # itself, and the early run is the check that must judge it.
    set synth [file normalize $folder/synth]
    set netlist $synth/results/ihp-sg13g2/$block/base/1_2_yosys.v
    file delete -force $synth
    if {![run_logged $folder/synth.log $folder 600 make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$config WORK_HOME=$synth $variable=reduced NUM_CORES=$::jobs $netlist]} {
        return [list "does not build" "synthesis failed (see $folder/synth.log)"]
    }
    if {![file exists $netlist]} {
        return -code error "no synthesised netlist at $netlist"
    }
    run_logged $folder/early.log $folder/tree $::check_limit signoff run signoff/$block.toml -D config=reduced \
        -j $::jobs --early $netlist --out [file normalize $folder/early]
    return [list ok [early_items $folder/early/report.json]]
}

proc judge_early {fault folder block} {
    if {![dict exists $::clean_early $block]} {
        copy_commit $::out/clean/$block/tree
        lassign [run_early $block $::out/clean/$block] status items
        if {$status ne "ok"} {
            return -code error "the clean copy of $block does not synthesise"
        }
        dict set ::clean_early $block $items
    }
    set clean [dict get $::clean_early $block]

    copy_commit $folder/tree
    if {![llength [plant $fault $folder/tree $folder]]} {
        return [list gone "line [dict get $fault line] no longer reads as the table says"]
    }
    if {[catch {run_early $block $folder} result]} {
        return [list error $result]
    }
    lassign $result status faulted
    if {$status ne "ok"} { return $result }

    set caught {}
    dict for {key state} $clean {
        if {$state eq "pass" && (![dict exists $faulted $key] || [dict get $faulted $key] ne "pass")} {
            lappend caught [join [split $key \t] :]
        }
    }
    if {[llength $caught]} {
        return [list caught "[llength $caught] items fail: [join [lrange $caught 0 4] {, }]"]
    }
    return [list missed "every item that passes on the clean copy passes"]
}

# ROWS

set clean_early [dict create]
set results {}
set started [clock seconds]
foreach fault $faults {
    set id [dict get $fault id]
    set check [dict get $fault check]
    set folder $out/$id
    file delete -force $folder
    file mkdir $folder

    if {$check eq "ctest" && ![info exists clean_tests]} {
        set begin [clock seconds]
        if {[catch {prepare_engine} clean_tests]} {
            puts stderr $clean_tests
            exit 1
        }
        note "clean copy built and tested in $engine in [expr {[clock seconds] - $begin}] s:\
            [llength [dict keys [dict filter $clean_tests value pass]]] of [dict size $clean_tests] tests pass"
    }

    set begin [clock seconds]
    if {$check eq "ctest"} {
        if {[catch {judge_ctest $fault $folder} result]} {
            puts stderr $result
            exit 1
        }
    } elseif {[regexp {^early:(\w+)$} $check -> block]} {
        if {[catch {judge_early $fault $folder $block} result]} {
            set result [list error $result]
        }
    } else {
        set result [list error "no such check: $check"]
    }

    lassign $result outcome detail
    if {$outcome eq "missed" && [dict exists $equivalent $id]} {
        set outcome equivalent
        set detail [dict get $equivalent $id]
    }
    set seconds [expr {[clock seconds] - $begin}]
    lappend results [list $id [dict get $fault file]:[dict get $fault line] [dict get $fault operator] $check $outcome $seconds $detail]
    note [format "%-4s %-50s %-18s %-14s %-16s %4d s  %s" $id [dict get $fault file]:[dict get $fault line] \
        [dict get $fault operator] $check $outcome $seconds $detail]
}

# VERDICT

set handle [open $out/results.tsv w]
puts $handle [join {id line operator check result seconds detail} \t]
foreach result $results {
    puts $handle [join $result \t]
}
close $handle

set caught 0
set caught_constraints 0
set failures {}
foreach result $results {
    lassign $result id where operator check outcome
    switch -- $outcome {
        caught {
            incr caught
            if {[string match early:* $check]} { incr caught_constraints }
        }
        missed - error { lappend failures "$id $outcome" }
    }
}
note "$caught caught ($caught_constraints in constraints or flow settings) of [llength $results] rows in [expr {[clock seconds] - $started}] s, commit [string range $commit 0 9]; results in $out/results.tsv"
if {[llength $failures]} {
    note "FAULTS FAIL: [join $failures {, }]"
    exit 1
}
if {$caught < 3 || $caught_constraints < 1} {
    note "FAULTS FAIL: fewer than three rows caught, or none in constraints or flow settings"
    exit 1
}
note "FAULTS PASS"
