#!/usr/bin/env tclsh

set usage "usage: tclsh tests/faults/draw.tcl \[-seed N\] \[-count N\] \[-check CHECK\] \[-table FILE\] FILE..."

set columns {id file line original operator faulted check seed}

# Fixed operator lists by kind of file
set operators {
    code {flip_relational swap_logical add_one negate_condition drop_statement swap_arguments}
    constraints {scale_timing drop_constraint change_setting}
}

set relational_flip {< > > < <= >= >= <= == != != == eq ne ne eq}
set logical_swap {&& || || &&}
set scale_factor 1.25

# Commands whose numbers are periods or delays, and Tcl commands whose arguments are scripts
set timing_commands {create_clock create_generated_clock set_input_delay set_output_delay
    set_max_delay set_min_delay set_clock_uncertainty set_clock_latency set_clock_transition}
set script_commands {if elseif else while for foreach switch catch try proc namespace expr lmap dict}
set cpp_keywords {if while for switch return sizeof alignof decltype catch}

# TABLE TEXT

proc escape {text} {
    return [string map [list \\ \\\\ \t \\t \n \\n] $text]
}

proc unescape {text} {
    return [string map [list \\\\ \\ \\t \t \\n \n] $text]
}

proc file_kind {path} {
    switch -glob -- [file tail $path] {
        *.cpp - *.cc - *.h - *.hpp { return cpp }
        *.tcl - penknife { return tcl }
        *.sdc { return sdc }
        *.mk { return mk }
    }
    return ""
}

# MASKS
# Each mask keeps the line's length and blanks comments and the inside of
# string literals, so that operators are only found in code.

proc blank {text first last} {
    if {$last < $first} { return $text }
    return [string replace $text $first $last [string repeat " " [expr {$last - $first + 1}]]]
}

proc mask_cpp {lines} {
    set masks {}
    set in_comment 0
    foreach line $lines {
        set mask $line
        if {!$in_comment && [regexp {^\s*#} $line]} {
            lappend masks [string repeat " " [string length $line]]
            continue
        }
        set length [string length $line]
        set i 0
        while {$i < $length} {
            set char [string index $line $i]
            if {$in_comment} {
                set end [string first "*/" $line $i]
                if {$end < 0} {
                    set mask [blank $mask $i [expr {$length - 1}]]
                    set i $length
                } else {
                    set mask [blank $mask $i [expr {$end + 1}]]
                    set i [expr {$end + 2}]
                    set in_comment 0
                }
                continue
            }
            set pair [string range $line $i [expr {$i + 1}]]
            if {$pair eq "//"} {
                set mask [blank $mask $i [expr {$length - 1}]]
                break
            }
            if {$pair eq "/*"} {
                set in_comment 1
                continue
            }
            if {$char eq "\"" || $char eq "'"} {
                set j [expr {$i + 1}]
                while {$j < $length && [string index $line $j] ne $char} {
                    if {[string index $line $j] eq "\\"} { incr j }
                    incr j
                }
                set mask [blank $mask [expr {$i + 1}] [expr {$j - 1}]]
                set i [expr {$j + 1}]
                continue
            }
            incr i
        }
        lappend masks $mask
    }
    return $masks
}

proc mask_tcl {lines} {
    set masks {}
    foreach line $lines {
        if {[regexp {^\s*#} $line]} {
            lappend masks [string repeat " " [string length $line]]
            continue
        }
        set mask $line
        set length [string length $line]
        set i 0
        while {$i < $length} {
            set char [string index $line $i]
            if {$char eq "\\"} {
                incr i 2
                continue
            }
            if {$char eq "\""} {
                set j [expr {$i + 1}]
                while {$j < $length && [string index $line $j] ne "\""} {
                    if {[string index $line $j] eq "\\"} { incr j }
                    incr j
                }
                set mask [blank $mask [expr {$i + 1}] [expr {$j - 1}]]
                set i [expr {$j + 1}]
                continue
            }
            if {$char eq ";" && [regexp -start $i {^;\s*#} $line]} {
                set mask [blank $mask $i [expr {$length - 1}]]
                break
            }
            incr i
        }
        lappend masks $mask
    }
    return $masks
}

proc mask_mk {lines} {
    set masks {}
    foreach line $lines {
        set hash [string first # $line]
        if {$hash >= 0} {
            set line [blank $line $hash [expr {[string length $line] - 1}]]
        }
        lappend masks $line
    }
    return $masks
}

# TCL BLOCKS
# A brace left open at the end of a line starts a block of code, of switch
# arms, or of data, judged by the first word of the line that opens it.

proc first_word {mask} {
    set text [string trimleft $mask "\} \t"]
    regexp {^(\S+)} $text -> word
    if {![info exists word]} { return "" }
    return $word
}

proc tcl_contexts {masks} {
    set contexts {}
    set stack {}
    foreach mask $masks {
        set context [expr {[llength $stack] ? [lindex $stack end] : "code"}]
        lappend contexts $context
        set word [first_word $mask]
        if {$context eq "switch"} {
            set opened code
        } elseif {$word eq "switch"} {
            set opened switch
        } elseif {$word in {set variable array lappend list return append global}} {
            set opened data
        } else {
            set opened code
        }
        foreach char [split $mask ""] {
            if {$char eq "\{"} {
                lappend stack $opened
            } elseif {$char eq "\}"} {
                set stack [lrange $stack 0 end-1]
            }
        }
    }
    return $contexts
}

# Splits a Tcl command at top level: a list of {first last} word ranges
proc tcl_words {mask first last} {
    set words {}
    set i $first
    while {$i <= $last} {
        while {$i <= $last && [string is space [string index $mask $i]]} { incr i }
        if {$i > $last} { break }
        set start $i
        set depth 0
        set quoted [expr {[string index $mask $i] eq "\""}]
        if {$quoted} { incr i }
        while {$i <= $last} {
            set char [string index $mask $i]
            if {$quoted} {
                if {$char eq "\""} { incr i; break }
            } elseif {$char in {"\{" "\["}} {
                incr depth
            } elseif {$char in {"\}" "\]"}} {
                incr depth -1
            } elseif {$depth == 0 && [string is space $char]} {
                break
            }
            incr i
        }
        lappend words [list $start [expr {$i - 1}]]
    }
    return $words
}

proc matching {mask open start} {
    set close [dict get {( ) \{ \} [ ]} $open]
    set depth 0
    for {set i $start} {$i < [string length $mask]} {incr i} {
        set char [string index $mask $i]
        if {$char eq $open} {
            incr depth
        } elseif {$char eq $close} {
            incr depth -1
            if {$depth == 0} { return $i }
        }
    }
    return -1
}

# CODE OPERATORS
# Each returns the faulted lines that it can make of one line.

proc flip_relational {kind text mask} {
    set faults {}
    set pattern [expr {$kind eq "cpp" ? {\s(<=|>=|==|!=|<|>)\s} : {\s(<=|>=|==|!=|<|>|eq|ne)\s}}]
    foreach {whole group} [regexp -all -indices -inline $pattern $mask] {
        lassign $group first last
        set new [dict get $::relational_flip [string range $mask $first $last]]
        lappend faults [string replace $text $first $last $new]
    }
    return $faults
}

proc swap_logical {kind text mask} {
    set faults {}
    foreach {whole} [regexp -all -indices -inline {&&|\|\|} $mask] {
        lassign $whole first last
        set new [dict get $::logical_swap [string range $mask $first $last]]
        lappend faults [string replace $text $first $last $new]
    }
    return $faults
}

proc integer_literals {mask} {
    set found {}
    foreach {whole} [regexp -all -indices -inline {[0-9]+} $mask] {
        lassign $whole first last
        set before [string index $mask [expr {$first - 1}]]
        set after [string index $mask [expr {$last + 1}]]
        if {[regexp {[\w.$]} $before] || [regexp {[\w.]} $after]} { continue }
        if {[regexp {[0-9.][eE][-+]$} [string range $mask 0 [expr {$first - 1}]]]} { continue }
        lappend found $whole
    }
    return $found
}

proc add_one {kind text mask} {
    set faults {}
    foreach range [integer_literals $mask] {
        lassign $range first last
        set value [string trimleft [string range $text $first $last] 0]
        if {$value eq ""} { set value 0 }

        # A minus sign that follows no operand belongs to the constant
        set before [string range $mask 0 [expr {$first - 1}]]
        if {[regexp {(^|[^\w)\]\s])\s*-$} $before] || [regexp {\mreturn\s*-$} $before]} {
            incr first -1
            set value -$value
        }
        lappend faults [string replace $text $first $last [expr {$value + 1}]]
    }
    return $faults
}

proc negate_condition {kind text mask} {
    set faults {}
    if {$kind eq "cpp"} {
        set pattern {\m(if|while)\s*\(}
        set open (
    } else {
        set pattern {\m(if|elseif|while)\s+\{}
        set open \{
    }
    foreach {whole keyword} [regexp -all -indices -inline $pattern $mask] {
        set first [lindex $whole 1]
        set last [matching $mask $open $first]
        if {$last < 0} { continue }
        set condition [string range $text [expr {$first + 1}] [expr {$last - 1}]]

        # A condition that declares its variable can't be negated in C++
        set inside [string range $mask [expr {$first + 1}] [expr {$last - 1}]]
        if {$kind eq "cpp" && ([string match *\;* $inside]
                || [regexp {^\s*(const\s+)?[A-Za-z_][\w:<>]*[\s*&]+[A-Za-z_]\w*\s*(=|\{)} $inside])} {
            continue
        }
        lappend faults [string replace $text $first $last "$open!($condition)[string index $text $last]"]
    }
    return $faults
}

proc balanced {mask} {
    foreach {open close} {( ) [ ]} {
        if {[regexp -all -- "\\$open" $mask] != [regexp -all -- "\\$close" $mask]} { return 0 }
    }
    return 1
}

proc cpp_statement {mask previous} {
    set code [string trim $mask]
    if {![string match *\; $code] || [regexp {[{}]} $code] || ![balanced $code]} { return 0 }
    if {[regexp {^(case\M|default\M|for\M|else\M|do\M)} $code]} { return 0 }
    if {[regexp {^return\s*[^;\s]} $code]} { return 0 }
    set before [string trim $previous]
    if {$before ne "" && ![regexp {[;{}:]$} $before]} { return 0 }
    if {[regexp {^(return|delete|throw|goto)\M} $code]} { return 1 }
    set declaration {^((static|const|constexpr|auto|unsigned)\s+)*[A-Za-z_][\w:]*(<[^;=()]*>)?[\s*&]+[A-Za-z_]\w*\s*(=|;|\(|\{|\[)}
    return [expr {![regexp $declaration $code]}]
}

proc tcl_command {mask previous context} {
    set code [string trim $mask]
    if {$context ne "code" || $code eq "" || [string index $code 0] eq "\}"} { return 0 }
    if {[regexp {\\$} $previous] || [regexp {\\$} $code] || ![info complete $code]} { return 0 }
    return [expr {[first_word $code] ni {proc namespace else elseif}}]
}

proc drop_statement {kind text mask previous context} {
    if {$kind eq "cpp"} {
        set keep [cpp_statement $mask $previous]
    } else {
        set keep [tcl_command $mask $previous $context]
    }
    if {!$keep} { return {} }
    return [list ""]
}

proc swap_pair {text ranges index} {
    lassign [lindex $ranges $index] first1 last1
    lassign [lindex $ranges [expr {$index + 1}]] first2 last2
    set word1 [string range $text $first1 $last1]
    set word2 [string range $text $first2 $last2]
    if {$word1 eq $word2} { return "" }
    set text [string replace $text $first2 $last2 $word1]
    return [string replace $text $first1 $last1 $word2]
}

proc cpp_arguments {mask first last} {
    set ranges {}
    set depth 0
    set start $first
    for {set i $first} {$i <= $last + 1} {incr i} {
        set char [expr {$i > $last ? "," : [string index $mask $i]}]
        if {$char in {( [ \{}} {
            incr depth
        } elseif {$char in {) ] \}}} {
            incr depth -1
        } elseif {$char eq "," && $depth == 0} {
            set argument [string range $mask $start [expr {$i - 1}]]
            set leading [expr {[string length $argument] - [string length [string trimleft $argument]]}]
            set trail [expr {[string length $argument] - [string length [string trimright $argument]]}]
            lappend ranges [list [expr {$start + $leading}] [expr {$i - 1 - $trail}]]
            set start [expr {$i + 1}]
        }
    }
    return $ranges
}

proc swap_arguments {kind text mask previous context} {
    set faults {}
    set calls {}
    if {$kind eq "cpp"} {
        foreach {whole name} [regexp -all -indices -inline {([A-Za-z_][\w:]*)\s*\(} $mask] {
            if {[string range $mask {*}$name] in $::cpp_keywords} { continue }
            set open [lindex $whole 1]
            set close [matching $mask ( $open]
            if {$close < 0} { continue }
            set ranges [cpp_arguments $mask [expr {$open + 1}] [expr {$close - 1}]]
            set declared 0
            foreach range $ranges {
                if {[regexp {^(const\s+)?[\w:<>]+[\s*&]+\w+$} [string range $mask {*}$range]]} { set declared 1 }
            }
            if {!$declared} { lappend calls $ranges }
        }
    } else {
        if {[tcl_command $mask $previous $context]} {
            set code_first [expr {[string length $mask] - [string length [string trimleft $mask]]}]
            lappend calls [lrange [tcl_words $mask $code_first [expr {[string length [string trimright $mask]] - 1}]] 1 end]
        }
        if {$context ne "data"} {
            foreach {whole} [regexp -all -indices -inline {\[} $mask] {
                set open [lindex $whole 0]
                if {[string index $mask [expr {$open - 1}]] eq "\\"} { continue }
                set close [matching $mask \[ $open]
                if {$close < 0} { continue }
                lappend calls [lrange [tcl_words $mask [expr {$open + 1}] [expr {$close - 1}]] 1 end]
            }
        }
    }
    foreach ranges $calls {
        if {$kind ne "cpp" && [llength $ranges]} {
            set command_end [expr {[lindex $ranges 0 0] - 1}]
            regexp {(\S+)\s*$} [string range $mask 0 $command_end] -> command
            if {[string trimleft $command "\["] in $::script_commands} { continue }
        }
        for {set index 0} {$index + 1 < [llength $ranges]} {incr index} {
            set swapped [swap_pair $text $ranges $index]
            if {$swapped ne ""} { lappend faults $swapped }
        }
    }
    return $faults
}

# CONSTRAINT AND SETTING OPERATORS

proc numbers {mask} {
    set found {}
    foreach {whole fraction} [regexp -all -indices -inline {[0-9]+(\.[0-9]+)?} $mask] {
        lassign $whole first last
        set before [string index $mask [expr {$first - 1}]]
        set after [string index $mask [expr {$last + 1}]]
        if {[regexp {[\w.$]} $before] || [regexp {[\w.]} $after]} { continue }
        lappend found $whole
    }
    return $found
}

proc changed_number {text range scale} {
    lassign $range first last
    set value [string range $text $first $last]
    if {$value == 0} { return "" }
    if {!$scale && [string is integer -strict [string trimleft $value 0]]} {
        set new [expr {[string trimleft $value 0] + 1}]
    } else {
        set new [format %g [expr {$value * $::scale_factor}]]
        if {![string match *.* $new] && [string match *.* $value]} { append new .0 }
    }
    return [string replace $text $first $last $new]
}

proc constraint_role {kind mask} {
    set code [string trim $mask]
    if {$kind eq "mk"} {
        if {![regexp {^(export\s+)?([A-Z_0-9]+)\s*[:?]?=} $code -> export name]} { return "" }
        return [expr {[regexp {PERIOD|DELAY|LATENCY|UNCERTAINTY} $name] ? "timing" : "setting"}]
    }
    set word [first_word $code]
    if {$word in $::timing_commands} { return timing }
    if {$word eq "set" && [regexp {^set\s+\w*(period|delay|latency|uncertainty)\w*\s} $code]} { return timing }
    if {[string match set_* $word]} { return setting }
    return ""
}

proc scale_timing {kind text mask previous context} {
    if {$context ne "code" || [constraint_role $kind $mask] ne "timing"} { return {} }
    set faults {}
    foreach range [numbers $mask] {
        set fault [changed_number $text $range 1]
        if {$fault ne ""} { lappend faults $fault }
    }
    return $faults
}

proc change_setting {kind text mask previous context} {
    if {$context ne "code" || [constraint_role $kind $mask] ne "setting"} { return {} }
    set faults {}
    foreach range [numbers $mask] {
        set fault [changed_number $text $range 0]
        if {$fault ne ""} { lappend faults $fault }
    }
    return $faults
}

proc drop_constraint {kind text mask previous context} {
    if {$kind ne "sdc" || ![tcl_command $mask $previous $context]} { return {} }
    if {![regexp {^(create_|set_)} [string trim $mask]]} { return {} }
    return [list ""]
}

# CANDIDATES
# Every line of a file with the faults that each operator can make of it:
# a list of {line {operator faults operator faults ...}}.

proc candidates {path lines taken} {
    set kind [file_kind $path]
    switch -- $kind {
        cpp { set masks [mask_cpp $lines] }
        tcl - sdc { set masks [mask_tcl $lines] }
        mk { set masks [mask_mk $lines] }
        default { error "$path: no operators for this kind of file" }
    }
    if {$kind in {tcl sdc}} {
        set contexts [tcl_contexts $masks]
    } else {
        set contexts [lrepeat [llength $lines] code]
    }
    set group [expr {$kind in {cpp tcl} ? "code" : "constraints"}]

    set result {}
    set previous ""
    set number 0
    foreach text $lines mask $masks context $contexts {
        incr number
        if {[string trim $mask] eq ""} { continue }
        set found {}
        if {"$path:$number" ni $taken} {
            foreach operator [dict get $::operators $group] {
                if {$operator in {flip_relational swap_logical add_one negate_condition}} {
                    if {$context eq "data" && $operator ne "add_one"} { continue }
                    set faults [$operator $kind $text $mask]
                } else {
                    set faults [$operator $kind $text $mask $previous $context]
                }
                set faults [lsort -unique $faults]
                if {[llength $faults]} { lappend found $operator $faults }
            }
        }
        if {[llength $found]} { lappend result [list $number $found] }
        set previous $mask
    }
    return $result
}

# ARGUMENTS

set seed ""
set count ""
set check ""
set table tests/faults/faults.tsv
set targets {}
for {set i 0} {$i < $argc} {incr i} {
    set argument [lindex $argv $i]
    switch -- $argument {
        -seed { set seed [lindex $argv [incr i]] }
        -count { set count [lindex $argv [incr i]] }
        -check { set check [lindex $argv [incr i]] }
        -table { set table [lindex $argv [incr i]] }
        default {
            if {[string match -* $argument]} {
                puts stderr $usage
                exit 2
            }
            lappend targets $argument
        }
    }
}
if {![llength $targets]} {
    puts stderr $usage
    exit 2
}
if {$count eq ""} { set count [llength $targets] }

# The seed defaults to the commit being drawn from, so that nobody picks it.
if {$seed eq ""} {
    scan [string range [exec git rev-parse HEAD] 0 6] %x seed
}
if {![string is integer -strict $seed] || ![string is integer -strict $count] || $count < 1} {
    puts stderr $usage
    exit 2
}
expr {srand($seed)}

# EXISTING ROWS

set next_id 1
set taken {}
if {[file exists $table]} {
    set handle [open $table]
    gets $handle header
    if {[split $header \t] ne $columns} {
        puts stderr "$table: header is not [join $columns ,]"
        exit 1
    }
    while {[gets $handle row] >= 0} {
        if {$row eq ""} { continue }
        set fields [split $row \t]
        if {[llength $fields] != [llength $columns]} {
            puts stderr "$table: row has [llength $fields] fields: $row"
            exit 1
        }
        lassign $fields id path number
        set next_id [expr {max($next_id, $id + 1)}]
        lappend taken $path:$number
    }
    close $handle
}

# LINES
# Lines are drawn from the committed text, since a run plants the faults
# in a copy of the last commit.

set pool {}
foreach path $targets {
    if {[catch {exec git ls-files --error-unmatch -- $path}] || [catch {exec git diff --quiet HEAD -- $path}]} {
        puts stderr "$path: not tracked, or differs from the last commit"
        exit 1
    }
    set kind [file_kind $path]
    if {$check ne ""} {
        set row_check $check
    } elseif {$kind in {cpp tcl}} {
        set row_check ctest
    } elseif {$kind eq "sdc" && [regexp {^tests/cases/([^/]+)/} $path -> block]} {
        set row_check early:$block
    } else {
        puts stderr "$path: no default check for it, give one with -check"
        exit 1
    }
    set lines [split [exec git show HEAD:$path] \n]
    foreach entry [candidates $path $lines $taken] {
        lappend pool [list $path $row_check $lines {*}$entry]
    }
}
if {[llength $pool] < $count} {
    puts stderr "only [llength $pool] lines can take a fault"
    exit 1
}

# DRAW
set rows {}
for {set n 0} {$n < $count} {incr n} {
    set index [expr {int(rand() * [llength $pool])}]
    lassign [lindex $pool $index] path row_check lines number found
    set pool [lreplace $pool $index $index]

    set operator_index [expr {int(rand() * [llength $found] / 2)}]
    set operator [lindex $found [expr {2 * $operator_index}]]
    set faults [lindex $found [expr {2 * $operator_index + 1}]]
    set fault [lindex $faults [expr {int(rand() * [llength $faults])}]]

    set original [lindex $lines [expr {$number - 1}]]
    set fields [list $next_id $path $number [escape $original] $operator [escape $fault] $row_check $seed]
    lappend rows [join $fields \t]
    incr next_id
}

set new [expr {![file exists $table]}]
set handle [open $table a]
if {$new} { puts $handle [join $columns \t] }
foreach row $rows {
    puts $handle $row
    puts $row
}
close $handle
