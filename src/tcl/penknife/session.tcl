set pk_dir [file dirname [file normalize [info script]]]
lappend auto_path [file dirname $pk_dir]
source [file join $pk_dir setup.tcl]
package require penknife

proc pk::environment {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

# Run a session body and leave with the command's exit code. The message
# also goes to $PK_ERROR for the driver's error.txt.
proc pk::session {body} {
    set status [catch {uplevel #0 $body} message options]
    if {!$status} {
        exit 0
    }
    set code 1
    if {[lrange [dict get $options -errorcode] 0 1] eq {PENKNIFE INPUT}} {
        set code 2
    }
    puts "Error: $message"
    if {$code == 1} {
        puts [dict get $options -errorinfo]
    }
    if {[info exists ::env(PK_ERROR)] && $::env(PK_ERROR) ne ""} {
        set channel [open $::env(PK_ERROR) w]
        puts $channel $message
        close $channel
    }
    exit $code
}

proc pk::read_start {setup} {
    read_db [dict get $setup odb]
    set block [ord::get_db_block]
    if {[[ord::get_db] hasHierarchy]} {
        pk::input_error "[dict get $setup odb]: a hierarchical database is not supported, use a flat one"
    }
    if {[$block getName] ne [dict get $setup top]} {
        pk::input_error "[dict get $setup odb]: top is [$block getName], the setup says [dict get $setup top]"
    }
    return $block
}
