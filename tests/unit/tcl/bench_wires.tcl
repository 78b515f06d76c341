# TRACKS AND WIRES
# A piece is {layer track lo hi}. The track is counted from the layer's grid
# origin across its preferred direction and may be fractional for a wire off
# the grid, and lo and hi are in um along it. A layer written Metal4.x is laid
# along x against its preferred direction, with the y of its centre line in um
# in place of the track.
proc position {layer index} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin - step
    } else {
        lassign [$grid getGridPatternY 0] origin - step
    }
    expr {round($origin + $index * $step)}
}

proc lay {name pieces} {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $pieces]} { return }
    set wire [odb::dbWire_create $net]
    $::encoder begin $wire
    foreach {layer index lo hi} $pieces {
        # A via piece is {via x y x_end}, from Metal2 up to a Metal3 wire
        if {[string match Via* $layer]} {
            set y [expr {round($lo * $::dbu)}]
            $::encoder newPath [$::tech findLayer Metal2] ROUTED
            $::encoder addPoint [expr {round($index * $::dbu)}] $y
            $::encoder addTechVia [$::tech findVia $layer]
            $::encoder addPoint [expr {round($hi * $::dbu)}] $y
            continue
        }
        set from [expr {round($lo * $::dbu)}]
        set to [expr {round($hi * $::dbu)}]
        if {[regexp {^(.*)\.x$} $layer -> name]} {
            set across [expr {round($index * $::dbu)}]
            $::encoder newPath [$::tech findLayer $name] ROUTED
            $::encoder addPoint $from $across
            $::encoder addPoint $to $across
            continue
        }
        set across [position $layer $index]
        $::encoder newPath [$::tech findLayer $layer] ROUTED
        if {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"} {
            $::encoder addPoint $across $from
            $::encoder addPoint $across $to
        } else {
            $::encoder addPoint $from $across
            $::encoder addPoint $to $across
        }
    }
    $::encoder end
}

proc lay_all {wires} {
    dict for {name pieces} $wires {
        lay $name $pieces
    }
}
