source [file join [file dirname [file normalize [info script]]] export.tcl]

if {[catch {pk::export::session} message options]} {
    puts stderr "penknife export: $message"
    if {[info exists ::env(PK_ERROR)] && $::env(PK_ERROR) ne ""} {
        set channel [open $::env(PK_ERROR) w]
        puts $channel $message
        close $channel
    }
    if {[lrange [dict get $options -errorcode] 0 1] eq {PENKNIFE INPUT}} {
        exit 2
    }
    puts stderr [dict get $options -errorinfo]
    exit 1
}
exit 0
