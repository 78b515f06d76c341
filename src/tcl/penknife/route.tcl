source [file join [file dirname [file normalize [info script]]] session.tcl]
source [file join [file dirname [file normalize [info script]]] guard.tcl]

proc net_names_of {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [pk::unescape [$net getName]]
        }
    }
    return $names
}

# Names that findInst or findNet miss (escaped ones) come from a map of the
# whole block, built once per block and kind.
proc find_by_name {block kind name} {
    global name_maps
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} {
        return $object
    }
    if {![info exists name_maps($block,$kind)]} {
        set map [dict create]
        foreach object [expr {$kind eq "inst" ? [$block getInsts] : [$block getNets]}] {
            dict set map [pk::unescape [$object getName]] $object
        }
        set name_maps($block,$kind) $map
    }
    if {[dict exists $name_maps($block,$kind) $name]} {
        return [dict get $name_maps($block,$kind) $name]
    }
    return NULL
}

pk::session {
    set setup [pk::setup::read [pk::environment PK_SETUP]]
    set applied [file normalize [pk::environment PK_DB]]
    set changes [file normalize [pk::environment PK_CHANGES]]
    set export [file normalize [pk::environment PK_EXPORT]]
    set out [pk::environment PK_OUT]
    set resume [expr {[info exists ::env(PK_RESUME)] && $::env(PK_RESUME) ne ""}]
    set held_db [file join $out guard.odb]
    set state_file [file join $out guard_state.tcl]
    foreach file [list $applied $changes] {
        if {![file isfile $file] || ![file readable $file]} {
            pk::input_error "$file can't be read"
        }
    }
    set guarded_names [guard::export_nets $export [dict get $setup top] [dict get $setup modes] [dict get $setup corners]]
    if {![info exists ::env(FLOW_HOME)]} {
        error "FLOW_HOME is not set, so the platform's fill cells and GDS route can't be found"
    }
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    set no_guard [expr {[info exists ::env(PK_NO_GUARD)] && $::env(PK_NO_GUARD) ne ""}]
    if {!$no_guard} {
        guard::use_extraction [file join $platform rcx_patterns.rules] $out
    }

    # DATABASES
    set threads 4
    if {[info exists ::env(PENKNIFE_THREADS)]} {
        set threads $::env(PENKNIFE_THREADS)
    }
    set_thread_count $threads
    read_db [expr {$resume ? $held_db : $applied}]
    set block [ord::get_db_block]
    if {[$block getName] ne [dict get $setup top]} {
        pk::input_error "$applied: top is [$block getName], the setup says [dict get $setup top]"
    }
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            incr guided
            break
        }
    }
    if {!$guided} {
        pk::input_error "$applied carries no global-route guides, so it can't be routed incrementally"
    }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db [dict get $setup odb]
    set start_block [[$start_db getChip] getBlock]

    # CHANGE LIST
    pk::configure -mode record
    pk::reset
    if {[catch {source $changes} message]} {
        pk::input_error "$changes: $message"
    }
    if {![pk::finished]} {
        pk::input_error "$changes: no pk::end"
    }
    set metal_only [pk::metal_only]

    # A guard round ends a session and the next one starts from the saved
    # database, so the touched nets and the global route are done once.
    set antenna_round 0
    set antenna_found ""
    if {$resume} {
        lassign [guard::restore $block $state_file] antenna_round antenna_found fill_count

        # The driver's last session. The held shapes go before the router
        # first reads the block, so no round or release can follow.
        if {[info exists ::env(PK_GIVE_UP)] && $::env(PK_GIVE_UP) ne ""} {
            guard::give_up $block "route asked for more than $::env(PK_GIVE_UP) sessions" {}
        }
    } else {
        # METAL FILL
        # The detailed router takes no fill shape as an obstruction and would
        # route into the fill, so it goes before anything is measured or routed.
        # The later sessions read the saved block without it and carry the count.
        set fills [$block getFills]
        set fill_count [llength $fills]
        if {$fill_count && ![dict exists $setup fill_rules]} {
            pk::input_error "$applied carries $fill_count metal fill shape(s) and the setup gives no block(fill_rules), so the fill could not be put back after routing"
        }
        foreach fill $fills {
            odb::dbFill_destroy $fill
        }
        if {$fill_count} {
            puts "Metal fill: $fill_count shape(s) removed"
        }

        # TOUCHED NETS
        # Named nets, the nets that disconnected or removed pins left, and every
        # net of a cell that is new or moved.
        set touched [dict create]
        foreach command [pk::commands] {
            lassign $command line name arguments
            switch -- $name {
                create_net { dict set touched [lindex $arguments 0] 1 }
                connect { dict set touched [lindex $arguments 2] 1 }
                disconnect {
                    set inst [find_by_name $start_block inst [lindex $arguments 0]]
                    if {$inst ne "NULL"} {
                        set iterm [$inst findITerm [lindex $arguments 1]]
                        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                            dict set touched [pk::unescape [[$iterm getNet] getName]] 1
                        }
                    }
                }
                remove_instance {
                    set inst [find_by_name $start_block inst [lindex $arguments 0]]
                    if {$inst ne "NULL"} {
                        foreach net [net_names_of $inst] { dict set touched $net 1 }
                    }
                }
            }
        }
        set moved 0
        foreach inst [$block getInsts] {
            set start_inst [$start_block findInst [$inst getName]]
            if {$start_inst ne "NULL" && [$start_inst getLocation] eq [$inst getLocation]
                && [$start_inst getOrient] eq [$inst getOrient]} {
                continue
            }
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
            incr moved
            foreach net [net_names_of $inst] { dict set touched $net 1 }
        }
        set nets {}
        foreach name [lsort [dict keys $touched]] {
            set net [find_by_name $block net $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        puts "Touched nets: [llength $nets], new or moved cells: $moved"

        # GUARDED NETS
        if {$no_guard} {
            guard::off $block $guarded_names $touched
        } else {
            guard::prepare $block $guarded_names $touched
        }

        # INCREMENTAL GLOBAL ROUTE
        # The edits happened in another session, so the router would take every
        # net as unchanged. Each touched net loses its wire and its first pin
        # before -start_incremental and gets the pin back after it, which marks
        # the net dirty with changed pins and has it rerouted whole.
        # A cell can hold the first pin of several touched nets, so its
        # dont_touch flag is restored only once every pin is back.
        set reconnect {}
        set inst_flags [dict create]
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            set iterm [lindex [$net getITerms] 0]
            if {$iterm eq ""} { continue }
            set inst [$iterm getInst]
            if {![dict exists $inst_flags $inst]} {
                dict set inst_flags $inst [$inst isDoNotTouch]
            }
            $inst setDoNotTouch 0
            lappend reconnect [list $iterm $net [$net isDoNotTouch]]
            $net setDoNotTouch 0
            $iterm disconnect
        }
        global_route -start_incremental
        foreach item $reconnect {
            lassign $item iterm net flag
            $iterm connect $net
            $net setDoNotTouch $flag
        }
        dict for {inst flag} $inst_flags {
            $inst setDoNotTouch $flag
        }
        global_route -end_incremental
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
                error "net [$net getName] has no global route after -end_incremental"
            }
        }
    }

    # DETAILED ROUTE
    # A routed block can stop detailed_route with DRT-1231 on a pin of a net
    # that was not touched. The wires of such nets are destroyed as well and
    # the route is run again. A guarded net among them ends route with code 3,
    # since nothing judges its new wire.
    proc route_in_detail {} {
        set block [ord::get_db_block]
        for {set attempt 1} {1} {incr attempt} {
            utl::teeStringBegin
            set status [catch {detailed_route -verbose 1 {*}[guard::report_options]} message]
            set text [utl::teeStringEnd]
            if {!$status} { break }
            set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
            if {[string first DRT-1231 $message$text] < 0 || ![llength $pins] || $attempt > 3} {
                error "detailed_route failed: $message"
            }
            set destroyed {}
            foreach {- pin} $pins {
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    error "detailed_route failed with DRT-1231 on $pin, which has no net"
                }
                set net [$iterm getNet]
                guard::wire_lost $net $pin
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend destroyed [$net getName]
            }
            puts "DRT-1231 on [lsort -unique $destroyed]: wires destroyed, routing again"
        }
        set count [detailed_route_num_drvs]
        if {$count && [guard::holding]} {
            if {[guard::release_untouched $block] || [guard::release_near $block $count]} {
                return 0
            }
            # The held shapes may be what the router can't clear, so they go
            # and the block is routed once more without them.
            guard::give_up $block "detailed_route left $count DRC violation(s) with [guard::holding] stretch(es) held" \
                [guard::open_lines $block]
            return 0
        }
        if {$count} {
            error "detailed_route left $count DRC violation(s)"
        }
        return 1
    }

    # The detailed router keeps its first view of the block for the whole
    # session and would not see held shapes added later, so every guard
    # round is routed in a new session (code 10 asks the driver for it).
    # An antenna round's count of violations found goes with the state.
    proc hand_over {antenna_round {found ""}} {
        guard::save $::state_file [list $antenna_round $found $::fill_count]
        write_db $::held_db
        exit 10
    }
    if {![route_in_detail]} {
        hand_over $antenna_round $antenna_found
    }
    set stage [expr {$antenna_round ? "antenna round $antenna_round" : "detailed route"}]
    if {![guard::check $block $stage]} {
        hand_over $antenna_round $antenna_found
    }

    # ANTENNAS
    # Diodes go where apply took the fill out. With -metal_only the fill stays
    # and only the router may mend a violation.
    proc judge_antenna_round {round found left metal_only} {
        puts "Antenna round $round: $found violation(s) before, $left after"
        if {$left >= $found} {
            set hint ""
            if {$metal_only} {
                set hint ", and jumpers are inserted only on global routes, never on a detail-routed block"
            }
            error "antenna round $round did not reduce the violations ($found before, $left after)$hint"
        }
    }
    set rounds 5
    set violations [check_antennas]

    # The round routed again in this session was repaired in an earlier one
    if {$antenna_found ne ""} {
        judge_antenna_round $antenna_round $antenna_found $violations $metal_only
    }
    for {set round [expr {$antenna_round + 1}]} {$violations > 0} {incr round} {
        if {$round > $rounds} {
            error "$violations antenna violation(s) left after $rounds rounds of repair"
        }
        if {$metal_only} {
            if {[catch {repair_antennas -jumper_only} message]} {
                error "repair_antennas -jumper_only is not available: $message"
            }
        } else {
            repair_antennas
        }
        if {![route_in_detail]} {
            hand_over $round $violations
        }
        if {![guard::check $block "antenna round $round"]} {
            hand_over $round $violations
        }
        set left [check_antennas]
        judge_antenna_round $round $violations $left $metal_only
        set violations $left
    }

    if {![design_is_routed]} {
        error "nets are left unrouted after detailed routing"
    }
    guard::release $block

    # REFILL
    # The start's own fill and decap cells go back wherever no new, moved or
    # diode cell now stands, and fill closes the remaining gaps. The gaps get
    # no decaps, because a decap placed after detailed routing gave an M1.b
    # space violation against its neighbour on this kit.
    if {!$metal_only} {
        # Changed cells are binned by row so that each spacer is checked only
        # against the cells of its own rows; a large patch has thousands.
        set bin_height 2000
        set changed [dict create]
        foreach inst [$block getInsts] {
            set start_inst [$start_block findInst [$inst getName]]
            if {$start_inst eq "NULL" || [$start_inst getLocation] ne [$inst getLocation]
                || [$start_inst getOrient] ne [$inst getOrient]} {
                set box [$inst getBBox]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                for {set bin [expr {[$box yMin] / $bin_height}]} {$bin <= [$box yMax] / $bin_height} {incr bin} {
                    dict lappend changed $bin $rect
                }
            }
        }
        set restored 0
        set skipped 0
        foreach spacer [$start_block getInsts] {
            set master [$spacer getMaster]
            if {[$master getType] ne "CORE_SPACER"} { continue }
            set box [$spacer getBBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sx0 sy0 sx1 sy1
            set blocked 0
            for {set bin [expr {$sy0 / $bin_height}]} {$bin <= $sy1 / $bin_height && !$blocked} {incr bin} {
                if {![dict exists $changed $bin]} { continue }
                foreach rect [dict get $changed $bin] {
                    lassign $rect x0 y0 x1 y1
                    if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
                        set blocked 1
                        break
                    }
                }
            }
            if {$blocked} {
                incr skipped
                continue
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster [$master getName]] [$spacer getName]]
            $inst setOrient [$spacer getOrient]
            $inst setLocation {*}[$spacer getLocation]
            $inst setPlacementStatus [$spacer getPlacementStatus]
            incr restored
        }
        puts "Restored $restored fill and decap cells of the start, $skipped left out where cells changed"

        # filler_placement reuses the placer's view of the block while it has
        # one, and after an antenna round that view predates the restored fill,
        # so it filled over it (DPL-0033). check_placement reads the block
        # afresh, which also proves the restored fill legal.
        check_placement
        filler_placement {sg13g2_fill_1 sg13g2_fill_2}
        check_placement -verbose
    }
    global_connect

    # METAL FILL BACK
    if {$fill_count} {
        set rules [dict get $setup fill_rules]
        if {[catch {density_fill -rules $rules} message]} {
            error "density_fill -rules $rules failed: $message"
        }
        set added [llength [$block getFills]]
        if {!$added} {
            error "density_fill -rules $rules added no metal fill, where the start had $fill_count shape(s)"
        }
        puts "Metal fill: $added shape(s) put back with $rules, $fill_count in the start"
    }

    # RESULTS
    set def [file join $out routed.def]
    write_db [file join $out routed.odb]
    write_def $def
    write_verilog [file join $out routed.v]

    # GDS
    # KLayout reads the LEFs named in the .lyt relative to the DEF's folder,
    # so the technology file is made for that folder.
    set lefs [dict get $setup lef]
    set gds_files {}
    foreach lef [lrange $lefs 1 end] {
        set stem [file rootname [file tail $lef]]
        set found ""
        foreach candidate [list [file rootname $lef].gds [file join [file dirname [file dirname $lef]] gds $stem.gds]] {
            if {[file isfile $candidate]} {
                set found $candidate
                break
            }
        }
        if {$found eq ""} {
            error "no GDS found for $lef"
        }
        lappend gds_files $found
    }
    set lyt [file join $out .klayout.lyt]
    set python python3
    if {[info exists ::env(PYTHON_EXE)]} {
        set python $::env(PYTHON_EXE)
    }
    exec $python [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
        --template [file join $platform sg13g2.lyt] --output $lyt \
        --lef-files {*}$lefs --reference-dir $out \
        --map-files [file join $platform sg13g2.map] >@ stdout 2>@ stdout
    set config [open [file join $platform config.mk]]
    if {[regexp -line {^export GDS_ALLOW_EMPTY = (.*)$} [read $config] -> pattern]} {
        set ::env(GDS_ALLOW_EMPTY) $pattern
    }
    close $config
    set gds [file join $out routed.gds]
    if {[catch {
        exec klayout -zz -rd design_name=[$block getName] -rd in_def=$def \
            -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$gds \
            -rd tech_file=$lyt -rd layer_map=[file join $platform sg13g2.map] \
            -r [file join $::env(FLOW_HOME) util def2stream.py] >@ stdout 2>@ stdout
    } message]} {
        error "KLayout stream-out failed: $message"
    }
    file delete $lyt
    if {![file isfile $gds] || [file size $gds] == 0} {
        error "KLayout wrote no $gds"
    }

    # CODE 3
    # A complete, legal result that the guard does not cover
    set lines [guard::unmet]
    if {[llength $lines]} {
        set message [join [concat [list [guard::outcome]] $lines] \n]
        puts $message
        set channel [open [pk::environment PK_ERROR] w]
        puts $channel $message
        close $channel
        exit 3
    }
}
