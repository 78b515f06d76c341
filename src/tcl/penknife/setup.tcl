namespace eval pk::setup {}

# Raise a bad-input error, which every command turns into exit code 2
proc pk::input_error {message} {
    return -code error -level 2 -errorcode {PENKNIFE INPUT} $message
}

proc pk::setup::check_readable {file key path} {
    if {![file isfile $path] || ![file readable $path]} {
        pk::input_error "$file: block($key) names $path, which can't be read"
    }
}

# Read a setup file into a dict with absolute paths
proc pk::setup::read {file} {
    if {![file isfile $file] || ![file readable $file]} {
        pk::input_error "setup file $file can't be read"
    }

    # SOURCE IN A CHILD INTERPRETER
    set child [interp create]
    set status [catch {
        $child eval [list set ::penknife_setup_file [file normalize $file]]
        $child eval {source $::penknife_setup_file}
        $child eval {array get block}
    } result options]
    interp delete $child
    if {$status} {
        set where ""
        regexp {\(file "[^"]*" line (\d+)\)} [dict get $options -errorinfo] -> line
        if {[info exists line]} { set where " line $line" }
        pk::input_error "$file$where: $result"
    }
    set entries [dict create {*}$result]
    if {![dict size $entries]} {
        pk::input_error "$file: sets no entry of the array block"
    }

    # REQUIRED KEYS
    foreach key {top odb current lef corners modes} {
        if {![dict exists $entries $key] || [string trim [dict get $entries $key]] eq ""} {
            pk::input_error "$file: block($key) is required"
        }
    }
    set corners [dict get $entries corners]
    set modes [dict get $entries modes]
    foreach {kind names} [list corner $corners mode $modes] {
        if {[llength $names] != [llength [lsort -unique $names]]} {
            pk::input_error "$file: a $kind is named twice in \"$names\""
        }
        foreach name $names {
            if {![regexp {^[A-Za-z0-9_-]+$} $name]} {
                pk::input_error "$file: $kind name \"$name\" may hold only letters, digits, underscores and dashes"
            }
        }
    }
    set allowed {top odb current lef corners modes spare_pattern jobs fill_rules}
    foreach corner $corners {
        lappend allowed lib,$corner spef,$corner
        foreach key [list lib,$corner spef,$corner] {
            if {![dict exists $entries $key] || ![llength [dict get $entries $key]]} {
                pk::input_error "$file: block($key) is required"
            }
        }
    }
    foreach mode $modes {
        lappend allowed sdc,$mode
        if {![dict exists $entries sdc,$mode] || ![llength [dict get $entries sdc,$mode]]} {
            pk::input_error "$file: block(sdc,$mode) is required"
        }
    }
    foreach key [lsort [dict keys $entries]] {
        if {$key ni $allowed} {
            pk::input_error "$file: unknown key block($key)"
        }
    }

    # FILES
    set setup [dict create top [dict get $entries top] corners $corners modes $modes]
    foreach key [dict keys $entries] {
        if {$key in {top corners modes spare_pattern jobs}} { continue }
        set paths {}
        foreach path [dict get $entries $key] {
            check_readable $file $key $path
            lappend paths [file normalize $path]
        }
        if {$key in {odb current fill_rules} || [string match spef,* $key]} {
            if {[llength $paths] != 1} {
                pk::input_error "$file: block($key) must name exactly one file"
            }
            set paths [lindex $paths 0]
        }
        dict set setup $key $paths
    }
    if {[llength [dict get $entries top]] != 1} {
        pk::input_error "$file: block(top) must be one module name"
    }

    # OPTIONAL KEYS
    dict set setup spare_pattern *
    if {[dict exists $entries spare_pattern]} {
        dict set setup spare_pattern [dict get $entries spare_pattern]
    }
    dict set setup jobs [expr {[llength $corners] * [llength $modes]}]
    if {[dict exists $entries jobs]} {
        set jobs [dict get $entries jobs]
        if {![string is integer -strict $jobs] || $jobs < 1} {
            pk::input_error "$file: block(jobs) must be a positive integer, not \"$jobs\""
        }
        dict set setup jobs $jobs
    }
    return $setup
}
