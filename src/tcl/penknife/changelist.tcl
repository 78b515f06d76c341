package provide penknife 1.0

namespace eval pk {
    variable state idle         ;# idle, recording or ended
    variable commands {}        ;# {line name arguments} in order
    variable metal_only 0
    variable options [dict create mode apply spare_pattern * clock_nets {} clock_nets_set 0]
}

# HOST SETTINGS

# -mode apply checks and edits, -mode record only keeps the commands.
proc pk::configure {args} {
    variable options
    foreach {key value} $args {
        switch -- $key {
            -mode { dict set options mode $value }
            -spare_pattern { dict set options spare_pattern $value }
            -clock_nets {
                dict set options clock_nets $value
                dict set options clock_nets_set 1
            }
            default { error "pk::configure: unknown option $key" }
        }
    }
}

proc pk::commands {} {
    variable commands
    return $commands
}

proc pk::metal_only {} {
    variable metal_only
    return $metal_only
}

proc pk::finished {} {
    variable state
    return [expr {$state eq "ended"}]
}

# RECORDING

proc pk::record {name arguments} {
    variable commands
    set line ?
    set frame [info frame -2]
    if {[dict exists $frame line]} {
        set line [dict get $frame line]
    }
    lappend commands [list $line $name $arguments]
}

# Forget the last change list before another is sourced
proc pk::reset {} {
    variable state idle
    variable commands {}
    variable metal_only 0
}

proc pk::begin {args} {
    variable state
    if {$state eq "ended"} {
        reset
    }
    set state recording
    record begin $args
}

foreach name {create_instance create_net use_spare connect disconnect remove_instance remove_net} {
    proc pk::$name {args} "pk::record $name \$args"
}

proc pk::end {args} {
    variable state
    variable commands
    variable options
    record end $args
    if {$state ne "recording"} {
        set line [lindex $commands end 0]
        set commands {}
        return -code error -errorcode {PENKNIFE INPUT} "change list line $line: pk::end without pk::begin"
    }
    set state ended
    if {[dict get $options mode] eq "record"} {
        record_flags
        return
    }
    set failures [check]
    if {[llength $failures]} {
        return -code error -errorcode {PENKNIFE INPUT} \
            "change list failed [llength $failures] check(s), database left untouched:\n[join $failures \n]"
    }
    edit
}

proc pk::record_flags {} {
    variable commands
    variable metal_only
    set first [lindex $commands 0]
    if {[lindex $first 1] eq "begin" && "-metal_only" in [lindex $first 2]} {
        set metal_only 1
    }
}

# DATABASE LOOKUP

proc pk::unescape {name} {
    regsub -all {\\(.)} $name {\1}
}

proc pk::block {} {
    return [ord::get_db_block]
}

# Look a name up as given, then among the unescaped database names.
proc pk::db_object {kind name} {
    variable unescaped
    set block [block]
    if {$kind eq "inst"} {
        set object [$block findInst $name]
    } else {
        set object [$block findNet $name]
    }
    if {$object ne "NULL"} {
        return $object
    }
    if {![info exists unescaped($kind)]} {
        set unescaped($kind) [dict create]
        set objects [expr {$kind eq "inst" ? [$block getInsts] : [$block getNets]}]
        foreach object $objects {
            set db_name [$object getName]
            if {[string first \\ $db_name] >= 0} {
                dict set unescaped($kind) [unescape $db_name] $object
            }
        }
    }
    if {[dict exists $unescaped($kind) $name]} {
        return [dict get $unescaped($kind) $name]
    }
    return NULL
}

proc pk::is_supply_mterm {mterm} {
    return [expr {[$mterm getSigType] in {POWER GROUND}}]
}

proc pk::is_output_mterm {mterm} {
    return [expr {[$mterm getIoType] in {OUTPUT INOUT}}]
}

# Liberty clock pin of a master, from the timer's libraries
proc pk::is_clock_pin {master pin} {
    variable clock_pins
    if {![info exists clock_pins($master/$pin)]} {
        set ports [get_lib_pins -quiet */$master/$pin]
        if {![llength $ports]} {
            error "no Liberty pin $master/$pin"
        }
        set clock_pins($master/$pin) [get_property [lindex $ports 0] is_clock]
    }
    return $clock_pins($master/$pin)
}

# A tie cell has a tie LEF class, or only outputs of constant Liberty function.
proc pk::is_tie_master {master} {
    variable tie_masters
    set name [$master getName]
    if {![info exists tie_masters($name)]} {
        set tie [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}}]
        if {!$tie} {
            set ports [get_lib_pins -quiet */$name/*]
            set tie [expr {[llength $ports] > 0}]
            foreach port $ports {
                if {[get_property $port direction] ne "output" || [$port function] ni {0 1}} {
                    set tie 0
                }
            }
        }
        set tie_masters($name) $tie
    }
    return $tie_masters($name)
}

# Timer clock network and CLOCK nets of the start database
proc pk::is_clock_net {net} {
    variable options
    variable clock_net_names
    if {![info exists clock_net_names]} {
        set clock_net_names [dict create]
        if {[dict get $options clock_nets_set]} {
            set names [dict get $options clock_nets]
        } else {
            set names {}
            foreach db_net [sta::find_all_clk_nets] {
                lappend names [unescape [$db_net getName]]
            }
        }
        foreach name $names {
            dict set clock_net_names $name 1
        }
        foreach db_net [[block] getNets] {
            if {[$db_net getSigType] eq "CLOCK"} {
                dict set clock_net_names [unescape [$db_net getName]] 1
            }
        }
    }
    return [dict exists $clock_net_names $net]
}

# SHADOW OF THE DATABASE

# Instances and nets carry a shadow state of db, new or removed. Pins are
# keyed "INSTANCE\tPIN", ports "\tPORT".
proc pk::shadow_reset {} {
    variable inst_state
    variable net_state
    variable pin_net
    variable net_pins
    variable dont_touch_cleared
    variable changed_nets
    foreach array {inst_state net_state pin_net net_pins dont_touch_cleared changed_nets} {
        array unset $array
        array set $array {}
    }
}

proc pk::inst_exists {name} {
    variable inst_state
    if {[info exists inst_state($name)]} {
        return [expr {$inst_state($name) ne "removed"}]
    }
    return [expr {[db_object inst $name] ne "NULL"}]
}

proc pk::net_exists {name} {
    variable net_state
    if {[info exists net_state($name)]} {
        return [expr {$net_state($name) ne "removed"}]
    }
    return [expr {[db_object net $name] ne "NULL"}]
}

proc pk::inst_master {name} {
    variable inst_state
    if {[info exists inst_state($name)] && [lindex $inst_state($name) 0] eq "new"} {
        return [[ord::get_db] findMaster [lindex $inst_state($name) 1]]
    }
    return [[db_object inst $name] getMaster]
}

proc pk::inst_is_new {name} {
    variable inst_state
    return [expr {[info exists inst_state($name)] && [lindex $inst_state($name) 0] eq "new"}]
}

proc pk::signal_mterms {master} {
    set mterms {}
    foreach mterm [$master getMTerms] {
        if {![is_supply_mterm $mterm]} {
            lappend mterms $mterm
        }
    }
    return $mterms
}

proc pk::pin_net {inst pin} {
    variable pin_net
    set key $inst\t$pin
    if {[info exists pin_net($key)]} {
        return $pin_net($key)
    }
    if {[inst_is_new $inst]} {
        return ""
    }
    set iterm [[db_object inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [unescape [$net getName]]}]
}

proc pk::net_pins {net} {
    variable net_pins
    variable net_state
    if {![info exists net_pins($net)]} {
        set pins {}
        if {!([info exists net_state($net)] && $net_state($net) eq "new")} {
            set db_net [db_object net $net]
            foreach iterm [$db_net getITerms] {
                if {[is_supply_mterm [$iterm getMTerm]]} { continue }
                lappend pins [unescape [[$iterm getInst] getName]]\t[[$iterm getMTerm] getName]
            }
            foreach bterm [$db_net getBTerms] {
                lappend pins \t[unescape [$bterm getName]]
            }
        }
        set net_pins($net) $pins
    }
    return $net_pins($net)
}

proc pk::pin_is_driver {key} {
    lassign [split $key \t] inst pin
    if {$inst eq ""} {
        set bterm [[block] findBTerm $pin]
        if {$bterm eq "NULL"} {
            foreach candidate [[block] getBTerms] {
                if {[unescape [$candidate getName]] eq $pin} { set bterm $candidate }
            }
        }
        return [expr {$bterm ne "NULL" && [$bterm getIoType] in {INPUT INOUT}}]
    }
    return [is_output_mterm [[inst_master $inst] findMTerm $pin]]
}

proc pk::net_drivers {net} {
    set drivers {}
    foreach key [net_pins $net] {
        if {[pin_is_driver $key]} {
            lappend drivers $key
        }
    }
    return $drivers
}

proc pk::shadow_connect {inst pin net} {
    variable pin_net
    variable net_pins
    variable changed_nets
    set changed_nets($net) 1
    net_pins $net
    lappend net_pins($net) $inst\t$pin
    set pin_net($inst\t$pin) $net
}

proc pk::shadow_disconnect {inst pin} {
    variable pin_net
    variable net_pins
    variable changed_nets
    set net [pin_net $inst $pin]
    if {$net eq ""} { return }
    set changed_nets($net) 1
    set pins [net_pins $net]
    set index [lsearch -exact $pins $inst\t$pin]
    set net_pins($net) [lreplace $pins $index $index]
    set pin_net($inst\t$pin) ""
}

proc pk::is_dont_touch {kind name} {
    variable dont_touch_cleared
    variable inst_state
    variable net_state
    if {$kind eq "inst"} {
        if {[info exists dont_touch_cleared($name)] || [inst_is_new $name]} {
            return 0
        }
        return [[db_object inst $name] isDoNotTouch]
    }
    if {[info exists net_state($name)] && $net_state($name) eq "new"} {
        return 0
    }
    return [[db_object net $name] isDoNotTouch]
}

proc pk::net_is_clock {net} {
    variable net_state
    if {[info exists net_state($net)] && $net_state($net) eq "new"} {
        return 0
    }
    return [is_clock_net $net]
}

proc pk::net_is_constant {net} {
    variable net_state
    if {!([info exists net_state($net)] && $net_state($net) eq "new")} {
        if {[[db_object net $net] getSigType] in {POWER GROUND}} {
            return 1
        }
    }
    foreach key [net_drivers $net] {
        lassign [split $key \t] inst pin
        if {$inst ne "" && [is_tie_master [inst_master $inst]]} {
            return 1
        }
    }
    return 0
}

# A spare has no load on its outputs and every input tied, clock pins aside.
proc pk::spare_reason {name} {
    variable options
    if {![string match [dict get $options spare_pattern] $name]} {
        return "the name does not match [dict get $options spare_pattern]"
    }
    set master [inst_master $name]
    set type [$master getType]
    if {$type ni {CORE CORE_FEEDTHRU}} {
        return "class $type is never a spare"
    }
    if {[is_tie_master $master]} {
        return "it is a tie cell"
    }
    set mterms [signal_mterms $master]
    foreach mterm $mterms {
        set net [pin_net $name [$mterm getName]]
        if {[is_output_mterm $mterm] && $net ne "" && [llength [net_pins $net]] > 1} {
            return "output [$mterm getName] drives net $net"
        }
    }
    foreach mterm $mterms {
        set pin [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [is_clock_pin [$master getName] $pin]} { continue }
        set net [pin_net $name $pin]
        if {$net eq ""} {
            return "input $pin is unconnected"
        }
        if {![net_is_constant $net]} {
            return "input $pin is on net $net, which is not tied"
        }
    }
    return ""
}

proc pk::inside {x y rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc pk::halos {} {
    variable halo_rects
    if {![info exists halo_rects]} {
        set halo_rects {}
        foreach inst [[block] getInsts] {
            set halo [$inst getHalo]
            if {$halo eq "NULL"} { continue }
            set box [$inst getBBox]
            lappend halo_rects [unescape [$inst getName]] \
                [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                     [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    return $halo_rects
}

proc pk::placement_reason {x y} {
    set block [block]
    set core [$block getCoreArea]
    if {![inside $x $y [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]} {
        return "lies outside the core"
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[inside $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            return "lies inside a placement blockage"
        }
    }
    foreach {owner rect} [halos] {
        if {[inside $x $y $rect]} {
            return "lies inside the halo of $owner"
        }
    }
    return ""
}

# CHECKS

proc pk::usage {name} {
    return [dict get {
        begin "pk::begin TOP ?-metal_only?"
        create_instance "pk::create_instance NAME MASTER -at {X Y}"
        create_net "pk::create_net NAME"
        use_spare "pk::use_spare NAME"
        connect "pk::connect INSTANCE PIN NET"
        disconnect "pk::disconnect INSTANCE PIN"
        remove_instance "pk::remove_instance NAME"
        remove_net "pk::remove_net NAME"
        end "pk::end"
    } $name]
}

proc pk::check_pin {inst pin} {
    if {![inst_exists $inst]} {
        return "instance $inst does not exist"
    }
    set mterm [[inst_master $inst] findMTerm $pin]
    if {$mterm eq "NULL" || [is_supply_mterm $mterm]} {
        return "[[inst_master $inst] getName] has no signal pin $pin"
    }
    return ""
}

# Check one command against the shadow and apply it there; "" means it passed.
proc pk::check_command {index name arguments} {
    variable metal_only
    variable inst_state
    variable net_state
    variable dont_touch_cleared
    variable commands
    set count [llength $arguments]

    switch -- $name {
        begin {
            if {$index != 0} {
                return "pk::begin comes once, first"
            }
            if {$count < 1 || $count > 2 || ($count == 2 && [lindex $arguments 1] ne "-metal_only")} {
                return "usage: [usage begin]"
            }
            set top [[block] getName]
            if {[lindex $arguments 0] ne $top} {
                return "top is $top, not [lindex $arguments 0]"
            }
            set metal_only [expr {$count == 2}]
            return ""
        }
        end {
            if {$count != 0} {
                return "usage: [usage end]"
            }
            return ""
        }
    }
    if {$index == 0} {
        return "comes before pk::begin"
    }

    switch -- $name {
        create_instance {
            if {$count != 4 || [lindex $arguments 2] ne "-at" || [llength [lindex $arguments 3]] != 2
                || ![string is double -strict [lindex $arguments 3 0]]
                || ![string is double -strict [lindex $arguments 3 1]]} {
                return "usage: [usage create_instance]"
            }
            lassign $arguments inst master_name - point
            if {$metal_only} {
                return "no cell is added with -metal_only"
            }
            if {[inst_exists $inst]} {
                return "instance $inst already exists"
            }
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                return "$master_name is not a library cell"
            }
            if {![string match CORE* [$master getType]]} {
                return "$master_name is of class [$master getType], not a core cell"
            }
            set dbu [[ord::get_db] getDbuPerMicron]
            set x [expr {round([lindex $point 0] * $dbu)}]
            set y [expr {round([lindex $point 1] * $dbu)}]
            set reason [placement_reason $x $y]
            if {$reason ne ""} {
                return "point $point $reason"
            }
            set inst_state($inst) [list new $master_name]
        }
        create_net {
            if {$count != 1} {
                return "usage: [usage create_net]"
            }
            set net [lindex $arguments 0]
            if {[net_exists $net]} {
                return "net $net already exists"
            }
            set net_state($net) new
            net_pins $net
        }
        use_spare {
            if {$count != 1} {
                return "usage: [usage use_spare]"
            }
            set inst [lindex $arguments 0]
            if {![inst_exists $inst]} {
                return "instance $inst does not exist"
            }
            set reason [spare_reason $inst]
            if {$reason ne ""} {
                return "$inst is not a spare: $reason"
            }
            set dont_touch_cleared($inst) 1
        }
        connect {
            if {$count != 3} {
                return "usage: [usage connect]"
            }
            lassign $arguments inst pin net
            set reason [check_pin $inst $pin]
            if {$reason ne ""} {
                return $reason
            }
            if {![net_exists $net]} {
                return "net $net does not exist"
            }
            set current [pin_net $inst $pin]
            if {$current ne ""} {
                return "$inst/$pin is already on net $current"
            }
            if {[is_dont_touch inst $inst]} {
                return "instance $inst is dont_touch"
            }
            if {[is_dont_touch net $net]} {
                return "net $net is dont_touch"
            }
            set master [inst_master $inst]
            set clock_pin [is_clock_pin [$master getName] $pin]
            set clock_net [net_is_clock $net]
            if {$clock_net && !$clock_pin && ![is_output_mterm [$master findMTerm $pin]]} {
                return "data pin $inst/$pin would join clock net $net"
            }
            if {$clock_pin && !$clock_net} {
                return "clock pin $inst/$pin would join data net $net"
            }
            if {[is_output_mterm [$master findMTerm $pin]]} {
                set drivers [net_drivers $net]
                if {[llength $drivers]} {
                    return "net $net is already driven by [string map {\t /} [lindex $drivers 0]]"
                }
            }
            shadow_connect $inst $pin $net
        }
        disconnect {
            if {$count != 2} {
                return "usage: [usage disconnect]"
            }
            lassign $arguments inst pin
            set reason [check_pin $inst $pin]
            if {$reason ne ""} {
                return $reason
            }
            set net [pin_net $inst $pin]
            if {$net eq ""} {
                return "$inst/$pin is not connected"
            }
            if {[is_dont_touch inst $inst]} {
                return "instance $inst is dont_touch"
            }

            # A used spare may leave the tie net that held it, even a dont_touch one
            set spare_tie [expr {[info exists dont_touch_cleared($inst)] && [net_is_constant $net]}]
            if {!$spare_tie && [is_dont_touch net $net]} {
                return "net $net is dont_touch"
            }
            set master [inst_master $inst]
            if {[net_is_clock $net] && ![is_clock_pin [$master getName] $pin]
                && ![is_output_mterm [$master findMTerm $pin]]} {
                return "data sink $inst/$pin would leave clock net $net"
            }
            shadow_disconnect $inst $pin
        }
        remove_instance {
            if {$count != 1} {
                return "usage: [usage remove_instance]"
            }
            set inst [lindex $arguments 0]
            if {$metal_only} {
                return "no cell is removed with -metal_only"
            }
            if {![inst_exists $inst]} {
                return "instance $inst does not exist"
            }
            set master [inst_master $inst]
            if {[string match BLOCK* [$master getType]]} {
                return "$inst is a macro"
            }
            if {[is_dont_touch inst $inst]} {
                return "instance $inst is dont_touch"
            }
            if {![inst_is_new $inst] && [[db_object inst $inst] getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
                return "instance $inst is [string tolower [[db_object inst $inst] getPlacementStatus]]"
            }
            foreach mterm [signal_mterms $master] {
                if {![is_output_mterm $mterm]} { continue }
                set net [pin_net $inst [$mterm getName]]
                if {$net ne "" && [llength [net_pins $net]] > 1} {
                    return "output [$mterm getName] still drives net $net"
                }
            }
            foreach mterm [signal_mterms $master] {
                shadow_disconnect $inst [$mterm getName]
            }
            set inst_state($inst) removed
        }
        remove_net {
            if {$count != 1} {
                return "usage: [usage remove_net]"
            }
            set net [lindex $arguments 0]
            if {![net_exists $net]} {
                return "net $net does not exist"
            }
            set pins [net_pins $net]
            if {[llength $pins]} {
                return "net $net still has [llength $pins] pin(s), [string map {\t /} [lindex $pins 0]] first"
            }
            set net_state($net) removed
        }
        default {
            return "unknown command pk::$name"
        }
    }
    return ""
}

# Every command in order, then the state the list leaves behind
proc pk::check {} {
    variable commands
    variable inst_state
    variable net_pins
    variable pin_net
    variable changed_nets
    shadow_reset
    set failures {}
    set index 0
    foreach command $commands {
        lassign $command line name arguments
        if {[catch {check_command $index $name $arguments} reason]} {
            set reason "check could not run: $reason"
        }
        if {$reason ne ""} {
            lappend failures "line $line: [list pk::$name {*}$arguments]: $reason"
        }
        incr index
    }
    if {[llength $failures]} {
        return $failures
    }

    # FINAL STATE
    set line [lindex $commands end 0]
    set touched {}
    foreach key [array names pin_net] {
        lappend touched [lindex [split $key \t] 0]
    }
    foreach inst [array names inst_state] {
        if {$inst_state($inst) ne "removed"} { lappend touched $inst }
    }
    foreach inst [lsort -unique $touched] {
        if {![inst_exists $inst]} { continue }
        foreach mterm [signal_mterms [inst_master $inst]] {
            if {[$mterm getIoType] eq "INPUT" && [pin_net $inst [$mterm getName]] eq ""} {
                lappend failures "line $line: pk::end: input $inst/[$mterm getName] is left unconnected"
            }
        }
    }
    foreach net [lsort [array names changed_nets]] {
        if {![net_exists $net]} { continue }
        set drivers [net_drivers $net]
        if {[llength $drivers] == 0 && [llength $net_pins($net)] > 0 && ![net_is_constant $net]} {
            lappend failures "line $line: pk::end: net $net is left with sinks and no driver"
        }
    }
    return $failures
}

# EDITS

proc pk::edit {} {
    variable commands
    set db [ord::get_db]
    set block [block]
    set dbu [$db getDbuPerMicron]
    foreach command [lrange $commands 1 end-1] {
        lassign $command line name arguments
        switch -- $name {
            create_instance {
                lassign $arguments inst master_name - point
                set x [expr {round([lindex $point 0] * $dbu)}]
                set y [expr {round([lindex $point 1] * $dbu)}]
                set object [odb::dbInst_create $block [$db findMaster $master_name] $inst]
                if {$object eq "NULL"} {
                    error "line $line: odb refused to create instance $inst"
                }
                set orient R0
                foreach row [$block getRows] {
                    set box [$row getBBox]
                    if {$y >= [$box yMin] && $y < [$box yMax]} {
                        set orient [$row getOrient]
                        break
                    }
                }
                $object setOrient $orient
                $object setLocation $x $y
                $object setPlacementStatus PLACED
            }
            create_net {
                set net [lindex $arguments 0]
                if {[odb::dbNet_create $block $net] eq "NULL"} {
                    error "line $line: odb refused to create net $net"
                }
            }
            use_spare {
                [db_object inst [lindex $arguments 0]] setDoNotTouch 0
            }
            connect {
                lassign $arguments inst pin net
                [[db_object inst $inst] findITerm $pin] connect [db_object net $net]
            }
            disconnect {
                lassign $arguments inst pin
                set iterm [[db_object inst $inst] findITerm $pin]

                # odb refuses to change a dont_touch net, so a used spare's tie net is opened for the one edit
                set net [$iterm getNet]
                set held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
                if {$held} { $net setDoNotTouch 0 }
                $iterm disconnect
                if {$held} { $net setDoNotTouch 1 }
            }
            remove_instance {
                odb::dbInst_destroy [db_object inst [lindex $arguments 0]]
            }
            remove_net {
                odb::dbNet_destroy [db_object net [lindex $arguments 0]]
            }
        }
    }
}
