proc fail {code message} {
    puts stderr "export check: $message"
    exit $code
}

proc table_rows {path header} {
    if {[catch {open $path} channel]} { fail 2 "$path can't be read" }
    set rows {}
    set number 1
    if {[gets $channel line] < 0 || $line ne [join $header \t]} { fail 2 "$path:1: header is not [join $header { }]" }
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { fail 2 "$path:$number: [llength $fields] fields, not [llength $header]" }
        lappend rows $fields
    }
    close $channel
    return $rows
}

proc side_of {check} {
    switch -- $check {
        setup - recovery { return max }
        hold - removal { return min }
    }
    return {}
}

# ARGUMENTS
set tolerance 0.001
foreach {option value} $argv {
    switch -- $option {
        -endpoints { set endpoints $value }
        -timing { set timing $value }
        -reference { set reference $value }
        -tolerance { set tolerance $value }
        default { fail 2 "unknown option $option" }
    }
}
foreach name {endpoints timing reference} {
    if {![info exists $name]} {
        fail 2 "usage: export_check.tcl -endpoints FILE -timing FILE -reference FILE \[-tolerance NS\]"
    }
}

# EXPORTED WORST SLACK OF EVERY ENDPOINT AND SIDE
# An output check holds for either side, which the timing table tells by the required time.
set outputs {}
foreach row [table_rows $endpoints {pin group rf check clock required slack}] {
    lassign $row pin group rf check clock required slack
    if {$check eq "output"} { dict set outputs $pin,$group,$rf,$required 1 }
}
set sides {}
if {[dict size $outputs]} {
    foreach row [table_rows $timing {pin group rf minmax arrival slew required slack}] {
        lassign $row pin group rf side arrival slew required
        if {[dict exists $outputs $pin,$group,$rf,$required]} { dict lappend sides $pin,$group,$rf,$required $side }
    }
}
set exported {}
set number 1
foreach row [table_rows $endpoints {pin group rf check clock required slack}] {
    incr number
    lassign $row pin group rf check clock required slack
    if {![string is double -strict $slack] || ![string is double -strict $required]} {
        fail 2 "$endpoints:$number: slack \"$slack\" or required \"$required\" is no number"
    }
    if {$check eq "output"} {
        set found [expr {[dict exists $sides $pin,$group,$rf,$required] ? [lsort -unique [dict get $sides $pin,$group,$rf,$required]] : {}}]
        if {[llength $found] != 1} { fail 2 "$endpoints:$number: output check of $pin matches [llength $found] sides in $timing" }
        set side [lindex $found 0]
    } else {
        set side [side_of $check]
        if {$side eq ""} { fail 2 "$endpoints:$number: check \"$check\" is unknown" }
    }
    if {![dict exists $exported $pin,$side] || $slack < [dict get $exported $pin,$side]} {
        dict set exported $pin,$side $slack
    }
}

# REFERENCE SLACK, FROM SIGN-OFF'S FACTS OR A FRESH SESSION
if {[catch {open $reference} channel]} { fail 2 "$reference can't be read" }
set expected {}
set ended 0
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[lindex $fields 0] eq "end"} { set ended 1 }
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side role port slack pin
    if {$side ni {max min} || ![string is double -strict $slack] || $pin eq ""} {
        fail 2 "$reference:$number: can't read \"$line\""
    }
    if {![dict exists $expected $pin,$side] || $slack < [dict get $expected $pin,$side]} {
        dict set expected $pin,$side $slack
    }
}
close $channel
if {!$ended} { fail 2 "$reference is cut off (no end line)" }
if {![dict size $expected]} { fail 2 "$reference holds no slack" }

# COMPARISON
set failures {}
set worst 0.0
foreach key [lsort [dict keys [dict merge $expected $exported]]] {
    set where [string map {, { }} $key]
    if {![dict exists $exported $key]} {
        lappend failures "$where: [dict get $expected $key] in the reference, missing from the export"
    } elseif {![dict exists $expected $key]} {
        lappend failures "$where: [dict get $exported $key] in the export, missing from the reference"
    } else {
        set apart [expr {abs([dict get $exported $key] - [dict get $expected $key])}]
        set worst [expr {max($worst, $apart)}]
        if {$apart > $tolerance} {
            lappend failures "$where: [dict get $exported $key] exported, [dict get $expected $key] in the reference"
        }
    }
}
puts "export check: [dict size $exported] exported and [dict size $expected] reference endpoint slacks,\
    largest difference [format %.6f $worst] ns, [llength $failures] failures"
if {[llength $failures]} {
    puts [join [lrange $failures 0 9] \n]
    exit 1
}
exit 0
