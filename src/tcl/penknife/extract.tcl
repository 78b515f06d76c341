source [file join [file dirname [file normalize [info script]]] session.tcl]

pk::session {
    set database [pk::environment PK_EXTRACT_DB]
    read_db $database
    set block [ord::get_db_block]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [pk::environment PK_EXTRACT_RULES]

    set channel [open [pk::environment PK_EXTRACT_NETS]]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set out [open [pk::environment PK_EXTRACT_OUT] w]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in $database"
        }
        puts $out "$name\t[format %.4f [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]"
    }
    close $out
}
