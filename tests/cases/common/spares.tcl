namespace eval spares {
  variable seed 1
}

# Uniform in [0, 1), from a seed of our own so that other users of rand() do not move the spares.
proc spares::random {} {
  variable seed
  set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
  return [expr {double($seed) / 2147483648.0}]
}

proc spares::boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Clock net of a domain: a port name, or INSTANCE/PIN for a generated clock.
proc spares::clock_net {block source} {
  if {[string first / $source] < 0} {
    set term [$block findBTerm $source]
    if {$term eq "NULL"} { error "spares: no port $source" }
    return [$term getNet]
  }
  set term [$block findITerm $source]
  if {$term eq "NULL"} { error "spares: no pin $source" }
  return [$term getNet]
}

proc spares::register_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
      if {[[[$term getInst] getMaster] getType] ne "BLOCK"} { incr count }
    }
  }
  return $count
}

proc spares::new_inst {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "spares: could not create $name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc spares::new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "spares: could not create net $name" }
  return $net
}

# Insert spare clusters on a jittered grid over the core, away from macros and blockages.
#   mix        {master count ...}, the combinational spares of one cluster
#   flop       spare flip-flop master with pins D, CLK, RESET_B and Q, one per cluster
#   clocks     {source ...}, each domain's clock as a port or INSTANCE/PIN
#   clusters   number of clusters
#   jitter     largest offset from a grid point, as a share of the grid pitch
#   keepout    distance from macros, in microns
proc spares::insert {args} {
  array set option {
    -mix {} -flop sg13g2_dfrbpq_1 -clocks {} -clusters 0 -jitter 0.35 -seed 1 -keepout 20.0
    -tielo sg13g2_tielo -tiehi sg13g2_tiehi -tie_fanout 8 -prefix spare_
  }
  array set option $args
  variable seed $option(-seed)

  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name [list $option(-flop) $option(-tielo) $option(-tiehi) {*}[dict keys $option(-mix)]] {
    if {[$db findMaster $name] eq "NULL"} { error "spares: no master $name" }
  }
  if {$option(-clusters) < 1} { error "spares: -clusters must be at least 1" }
  if {![llength $option(-clocks)]} { error "spares: name at least one clock domain" }

  # FLOP DOMAINS
  set weights {}
  set nets {}
  foreach source $option(-clocks) {
    set net [clock_net $block $source]
    lappend nets $net
    lappend weights [register_count $net]
  }
  set total [tcl::mathop::+ {*}$weights]
  if {$total == 0} { error "spares: no register on the named clocks" }

  # Largest remainder, then interleaved so that every domain is spread over the die.
  set quota {}
  foreach weight $weights { lappend quota [expr {double($weight) * $option(-clusters) / $total}] }
  set counts [lmap q $quota { expr {int(floor($q))} }]
  set left [expr {$option(-clusters) - [tcl::mathop::+ {*}$counts]}]
  set order [lsort -real -decreasing -indices [lmap q $quota c $counts { expr {$q - $c} }]]
  foreach index [lrange $order 0 [expr {$left - 1}]] { lset counts $index [expr {[lindex $counts $index] + 1}] }
  set domains {}
  set given [lrepeat [llength $counts] 0]
  for {set i 0} {$i < $option(-clusters)} {incr i} {
    set best -1
    set lag 0.0
    foreach count $counts done $given index [lsearch -all [lrepeat [llength $counts] x] x] {
      if {$done >= $count} continue
      set behind [expr {double($i + 1) * $count / $option(-clusters) - $done}]
      if {$best < 0 || $behind > $lag} { set best $index; set lag $behind }
    }
    lappend domains $best
    lset given $best [expr {[lindex $given $best] + 1}]
  }

  # BLOCKED AREAS
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set keep [expr {round($option(-keepout) * $dbu)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # JITTERED GRID
  lassign $core_box cx0 cy0 cx1 cy1
  set width [expr {$cx1 - $cx0}]
  set height [expr {$cy1 - $cy0}]
  set margin [expr {round(5.0 * $dbu)}]
  set points {}
  for {set density 1.0} {[llength $points] < $option(-clusters)} {set density [expr {$density * 1.15}]} {
    set columns [expr {max(1, int(ceil(sqrt($option(-clusters) * $density * $width / $height))))}]
    set rows [expr {max(1, int(ceil($option(-clusters) * $density / $columns)))}]
    set pitch_x [expr {double($width) / $columns}]
    set pitch_y [expr {double($height) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$cx0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$cy0 + ($row + 0.5) * $pitch_y}]
        set point [list [expr {round($x)}] [expr {round($y)}] [expr {round($x + 12.0 * $dbu)}] [expr {round($y + 8.0 * $dbu)}]]
        set free 1
        foreach box $blocked { if {[boxes_overlap $point $box]} { set free 0; break } }
        if {$free} { lappend points [list $x $y] }
      }
    }
    if {$density > 50} { error "spares: no room for $option(-clusters) clusters" }
  }
  set chosen {}
  set found [llength $points]
  for {set i 0} {$i < $option(-clusters)} {incr i} {
    lappend chosen [lindex $points [expr {int(floor(($i + 0.5) * $found / $option(-clusters)))}]]
  }

  # CLUSTERS
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set created 0
  set frozen {}
  foreach point $chosen domain $domains cluster [lsearch -all $chosen *] {
    lassign $point x y
    set x [expr {round($x + (2.0 * [random] - 1.0) * $option(-jitter) * $pitch_x)}]
    set y [expr {round($y + (2.0 * [random] - 1.0) * $option(-jitter) * $pitch_y)}]
    set x [expr {min(max($x, $cx0 + $margin), $cx1 - round(40.0 * $dbu))}]
    set y [expr {min(max($y, $cy0 + $margin), $cy1 - 3 * $row_height)}]
    set y [expr {$cy0 + (($y - $cy0) / $row_height) * $row_height}]
    set tag "$option(-prefix)c$cluster"

    # cells in two rows from the cluster's corner; detailed placement legalises them
    set cells {}
    set untouchable {}
    foreach {name count} $option(-mix) {
      regsub {^sg13g2_} $name {} short
      regsub {_[0-9]+$} $short {} short
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list [$db findMaster $name] ${tag}_${short}_$k 1]
      }
    }
    lappend cells [list [$db findMaster $option(-flop)] ${tag}_dff_0 0]
    set cursor $x
    set line 0
    set placed {}
    foreach cell $cells {
      lassign $cell master name touch
      set inst [new_inst $block $master $name $cursor [expr {$y + $line * $row_height}]]
      set cursor [expr {$cursor + [$master getWidth]}]
      if {$cursor - $x > round(12.0 * $dbu)} { set cursor $x; incr line }
      lappend placed $inst
      if {$touch} { lappend untouchable $inst }
      incr created
    }

    # tie every input low, the flop's reset high, and its clock to its domain
    set lows {}
    foreach inst $placed {
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        switch -- [$mterm getName] {
          CLK     { $term connect [lindex $nets $domain] }
          RESET_B { set high $term }
          default { lappend lows $term }
        }
      }
    }
    set lo_master [$db findMaster $option(-tielo)]
    set y_tie [expr {$y + ($line + 1) * $row_height}]
    for {set k 0} {$k * $option(-tie_fanout) < [llength $lows]} {incr k} {
      set tie [new_inst $block $lo_master ${tag}_tielo_$k [expr {$x + $k * [$lo_master getWidth]}] $y_tie]
      lappend untouchable $tie
      set net [new_net $block ${tag}_lo_$k]
      [$tie findITerm L_LO] connect $net
      foreach term [lrange $lows [expr {$k * $option(-tie_fanout)}] [expr {($k + 1) * $option(-tie_fanout) - 1}]] {
        $term connect $net
      }
      $net setDoNotTouch 1
      incr created
    }
    set hi_master [$db findMaster $option(-tiehi)]
    set tie [new_inst $block $hi_master ${tag}_tiehi_0 [expr {$x + ($k + 1) * [$lo_master getWidth]}] $y_tie]
    set net [new_net $block ${tag}_hi_0]
    [$tie findITerm L_HI] connect $net
    $high connect $net
    $net setDoNotTouch 1
    lappend untouchable $tie
    incr created

    lappend frozen {*}$untouchable
  }

  # dont_touch goes on last, since it also refuses new connections and supply pins
  global_connect
  foreach inst $frozen { $inst setDoNotTouch 1 }
  puts "spares: $created cells in $option(-clusters) clusters, flops per domain [join $counts /]"
  return $created
}
