namespace eval baseline {
  variable Lib
  variable Cells
  variable Master
  variable Pins
  variable Ports
  variable PortDir
  variable Parent
  variable Driver
  variable Loads
  variable Names
}

proc baseline::fail {code message} {
  return -code error -errorcode [list PENKNIFE $code] $message
}

# LIBERTY FUNCTIONS

# Sequential groups are not visible through the timer's Tcl interface, so
# the ff, latch and statetable groups are read from the Liberty text.
proc baseline::scan_liberty {file} {
  variable Lib
  if {[catch {open $file r} channel]} {
    fail 2 "$file: can't be read"
  }
  set text [read $channel]
  close $channel
  if {[regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> fanout]} {
    lappend Lib(fanout_limits) $fanout
  }
  set cells [regexp -all -indices -inline {\ycell\s*\(\s*"?([A-Za-z0-9_$]+)"?\s*\)} $text]
  set starts {}
  foreach {whole name} $cells {
    set cell [string range $text {*}$name]
    lappend starts [lindex $whole 0] $cell
    set Lib(file,$cell) $file
  }
  foreach match [regexp -all -indices -inline {\y(ff|latch|statetable)\s*\([^)]*\)\s*\{} $text] {
    set at [lindex $match 0]
    set cell ""
    foreach {start name} $starts {
      if {$start > $at} break
      set cell $name
    }
    set body_start [lindex $match 1]
    set body_end [string first "\}" $text $body_start]
    set body [string range $text $body_start $body_end]
    set group [string range $text {*}[lindex [regexp -inline -indices {\y(ff|latch|statetable)} [string range $text $at $body_start]] 0]]
    set fields {}
    foreach {- key value} [regexp -all -inline {([a-z_0-9]+)\s*:\s*"?([^;"]*)"?\s*;} $body] {
      if {$key in {clear_preset_var1 clear_preset_var2}} continue
      lappend fields "$key=[string map {" " ""} $value]"
    }
    set Lib(group,$cell) "$group [join [lsort $fields] ,]"
  }
}

proc baseline::function_expr {function} {
  set result ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|\S} $function] {
    switch -regexp -- $token {
      {^[A-Za-z_]} { append result "\$v($token)" }
      {^1$} { append result "\$v(=1)" }
      {^0$} { append result "0" }
      {^!$} { append result "~" }
      {^\*$} { append result "&" }
      {^\+$} { append result "|" }
      {^[\^()]$} { append result $token }
      default { fail 2 "Liberty function '$function' can't be read" }
    }
  }
  return $result
}

# Bit-parallel projection of variable INDEX among COUNT variables.
proc baseline::projection {index count} {
  set value 0
  set rows [expr {1 << $count}]
  for {set row 0} {$row < $rows} {incr row} {
    if {($row >> $index) & 1} { set value [expr {$value | (1 << $row)}] }
  }
  return $value
}

proc baseline::evaluate {expression values count} {
  array set v $values
  set all [expr {(1 << (1 << $count)) - 1}]
  set v(=1) $all
  return [expr "($expression) & $all"]
}

proc baseline::load_master {name} {
  variable Lib
  if {[info exists Lib(kind,$name)]} { return $Lib(kind,$name) }
  set cell [sta::find_liberty_cell $name]
  set Lib(inputs,$name) {}
  set Lib(outputs,$name) {}
  set Lib(clocks,$name) {}
  if {$cell eq "NULL" || $cell eq ""} {
    set Lib(kind,$name) none
    return none
  }
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd] || [$port is_bundle]} continue
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set member_iterator [$port member_iterator]
      while {[$member_iterator has_next]} { lappend members [$member_iterator next] }
      $member_iterator finish
      set Lib(members,$name,[$port name]) [lmap member $members { $member name }]
    }
    set clock [sta::liberty_port_property $port is_clock]
    set direction [sta::liberty_port_direction $port]
    foreach member $members {
      set pin [$member name]
      switch $direction {
        input {
          lappend Lib(inputs,$name) $pin
          if {$clock} { lappend Lib(clocks,$name) $pin }
        }
        output - tristate {
          lappend Lib(outputs,$name) $pin
          set Lib(function,$name,$pin) [$member function]
        }
        bidirect { lappend Lib(inouts,$name) $pin }
      }
    }
  }
  $iterator finish

  set Lib(data,$name) {}
  foreach pin $Lib(inputs,$name) {
    if {$pin ni $Lib(clocks,$name)} { lappend Lib(data,$name) $pin }
  }
  set count [llength $Lib(inputs,$name)]
  if {[info exists Lib(group,$name)]} {
    set kind sequential
  } elseif {[get_property [get_lib_cells */$name] is_memory] || [llength $Lib(outputs,$name)] == 0} {
    set kind [expr {[llength $Lib(outputs,$name)] == 0 ? "physical" : "macro"}]
  } else {
    set kind logic
    set values {}
    set index 0
    foreach pin $Lib(inputs,$name) {
      lappend values $pin [projection $index $count]
      incr index
    }
    foreach pin $Lib(outputs,$name) {
      set function $Lib(function,$name,$pin)
      if {$function eq ""} { set kind macro; break }
      set Lib(expr,$name,$pin) [function_expr $function]
      set Lib(table,$name,$pin) [evaluate $Lib(expr,$name,$pin) $values $count]
    }
    if {$kind eq "logic" && [llength $Lib(outputs,$name)] == 1} {
      set table $Lib(table,$name,[lindex $Lib(outputs,$name) 0])
      if {$count == 0} {
        set kind [expr {$table ? "tie1" : "tie0"}]
      } elseif {$count == 1 && $table == 2} {
        set kind buffer
      } elseif {$count == 1 && $table == 1} {
        set kind inverter
      }
    }
  }
  set Lib(kind,$name) $kind
  return $kind
}

# Pin map from the pins of master FROM onto those of master TO under which
# both compute the same function, or "" where there is none.
proc baseline::master_map {from to} {
  variable Lib
  if {[info exists Lib(map,$from,$to)]} { return $Lib(map,$from,$to) }
  set result ""
  if {[load_master $from] in {logic inverter buffer} && [load_master $to] eq [load_master $from]
      && [llength $Lib(inputs,$from)] == [llength $Lib(inputs,$to)]
      && [llength $Lib(outputs,$from)] == 1 && [llength $Lib(outputs,$to)] == 1} {
    set count [llength $Lib(inputs,$to)]
    set out_from [lindex $Lib(outputs,$from) 0]
    set out_to [lindex $Lib(outputs,$to) 0]
    set target $Lib(table,$to,$out_to)
    foreach order [permutations $Lib(inputs,$to)] {
      set values {}
      set index 0
      foreach pin $order {
        lappend values [lindex $Lib(inputs,$from) $index] [projection [lsearch -exact $Lib(inputs,$to) $pin] $count]
        incr index
      }
      if {[evaluate $Lib(expr,$from,$out_from) $values $count] == $target} {
        set result [list $out_from $out_to]
        foreach pin_from $Lib(inputs,$from) pin_to $order { lappend result $pin_from $pin_to }
        break
      }
    }
  }
  set Lib(map,$from,$to) $result
  return $result
}

proc baseline::permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}

# VERILOG

proc baseline::tokens {file} {
  if {[catch {open $file r} channel]} {
    fail 2 "$file: can't be read"
  }
  set text [read $channel]
  close $channel
  regsub -all {\(\*[^\n]*?\*\)} $text " " text
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  return [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[0-9]+|\S} $text]
}

proc baseline::identifier {token} {
  if {[string index $token 0] eq "\\"} { return [string range $token 1 end] }
  return $token
}

# Bits of the expression starting at token AT, most significant first.
proc baseline::expression {file side at bitsVar} {
  upvar 1 $bitsVar bits
  variable Range
  set bits {}
  set token [lindex $::baseline::Tokens $at]
  if {$token eq "\{"} {
    incr at
    while 1 {
      set at [expression $file $side $at part]
      lappend bits {*}$part
      set token [lindex $::baseline::Tokens $at]
      incr at
      if {$token eq "\}"} break
      if {$token ne ","} { fail 2 "$file: '$token' in a concatenation" }
    }
    return $at
  }
  if {[regexp {^([0-9]*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$} $token -> width base digits]} {
    set digits [string map {_ "" x 0 X 0 z 0 Z 0 ? 0} $digits]
    switch -nocase $base {
      b { set value [expr "0b$digits"] }
      o { set value [expr "0o$digits"] }
      h { set value [expr "0x$digits"] }
      d { set value [expr {$digits}] }
    }
    if {$width eq ""} { set width 32 }
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
      lappend bits "1'b[expr {($value >> $i) & 1}]"
    }
    return [expr {$at + 1}]
  }
  if {![regexp {^\\|^[A-Za-z_]} $token]} { fail 2 "$file: unexpected '$token'" }
  set name [identifier $token]
  incr at
  if {[lindex $::baseline::Tokens $at] eq "\["} {
    set msb [lindex $::baseline::Tokens [expr {$at + 1}]]
    if {[lindex $::baseline::Tokens [expr {$at + 2}]] eq ":"} {
      set lsb [lindex $::baseline::Tokens [expr {$at + 3}]]
      set at [expr {$at + 5}]
    } else {
      set lsb $msb
      set at [expr {$at + 3}]
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set i $msb} {1} {incr i $step} {
      lappend bits "$name\[$i\]"
      if {$i == $lsb} break
    }
    return $at
  }
  if {[info exists Range($side,$name)]} {
    lassign $Range($side,$name) msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set i $msb} {1} {incr i $step} {
      lappend bits "$name\[$i\]"
      if {$i == $lsb} break
    }
  } else {
    lappend bits $name
  }
  return $at
}

proc baseline::read_netlist {side file top} {
  variable Tokens
  variable Range
  variable Cells
  variable Master
  variable Pins
  variable Ports
  variable PortDir
  variable Parent
  set Tokens [tokens $file]
  set count [llength $Tokens]
  set Cells($side) {}
  set Ports($side) {}
  set found 0
  set at 0
  while {$at < $count} {
    set token [lindex $Tokens $at]
    if {$token ne "module"} { incr at; continue }
    set name [identifier [lindex $Tokens [expr {$at + 1}]]]
    if {$name ne $top} {
      fail 2 "$file: module $name besides $top; the baseline reads flat netlists only"
    }
    set found 1
    set at [lsearch -exact -start $at $Tokens ";"]
    incr at
    while {$at < $count} {
      set token [lindex $Tokens $at]
      switch -- $token {
        endmodule { set at $count; break }
        input - output - inout - wire - reg - tri - supply0 - supply1 {
          set direction $token
          incr at
          if {[lindex $Tokens $at] in {wire reg signed}} { incr at }
          set range ""
          if {[lindex $Tokens $at] eq "\["} {
            set range [list [lindex $Tokens [expr {$at + 1}]] [lindex $Tokens [expr {$at + 3}]]]
            set at [expr {$at + 5}]
          }
          while 1 {
            set name [identifier [lindex $Tokens $at]]
            incr at
            if {$range ne ""} { set Range($side,$name) $range }
            if {$direction in {input output inout}} {
              expression $file $side [expr {$at - 1}] bits
              foreach bit $bits {
                lappend Ports($side) $bit
                set PortDir($side,$bit) $direction
              }
            }
            if {$direction in {supply0 supply1}} {
              expression $file $side [expr {$at - 1}] bits
              foreach bit $bits { union $side $bit [expr {$direction eq "supply1" ? "1'b1" : "1'b0"}] }
            }
            set token [lindex $Tokens $at]
            incr at
            if {$token eq ";"} break
            if {$token eq "="} { fail 2 "$file: net declaration assignments are not supported" }
          }
        }
        assign {
          set at [expression $file $side [expr {$at + 1}] left]
          if {[lindex $Tokens $at] ne "="} { fail 2 "$file: bad assign near '[lindex $Tokens $at]'" }
          set at [expression $file $side [expr {$at + 1}] right]
          if {[llength $left] != [llength $right]} {
            fail 2 "$file: assign of [llength $right] bits to [llength $left]"
          }
          foreach a $left b $right { union $side $a $b }
          incr at
        }
        default {
          set master [identifier $token]
          incr at
          if {[lindex $Tokens $at] eq "#"} { fail 2 "$file: parameterized instance of $master" }
          set inst [identifier [lindex $Tokens $at]]
          incr at
          if {[lindex $Tokens $at] ne "("} { fail 2 "$file: unexpected '[lindex $Tokens $at]' after $master $inst" }
          incr at
          lappend Cells($side) $inst
          set Master($side,$inst) $master
          set Pins($side,$inst) {}
          while {[lindex $Tokens $at] ne ")"} {
            if {[lindex $Tokens $at] ne "."} { fail 2 "$file: $inst has connections by position" }
            set pin [identifier [lindex $Tokens [expr {$at + 1}]]]
            set at [expr {$at + 3}]
            if {[lindex $Tokens $at] ne ")"} {
              set at [expression $file $side $at bits]
              lappend Pins($side,$inst) $pin $bits
            }
            incr at
            if {[lindex $Tokens $at] eq ","} { incr at }
          }
          incr at
          if {[lindex $Tokens $at] ne ";"} { fail 2 "$file: missing ';' after $inst" }
          incr at
        }
      }
    }
  }
  if {!$found} { fail 2 "$file: no module $top" }
  set Tokens {}
}

proc baseline::find {side bit} {
  variable Parent
  set root $bit
  while {[info exists Parent($side,$root)]} { set root $Parent($side,$root) }
  while {$bit ne $root} {
    set next $Parent($side,$bit)
    set Parent($side,$bit) $root
    set bit $next
  }
  return $root
}

# Constants and ports name their class, so that a net keeps a name that
# also exists in the routed database.
proc baseline::union {side a b} {
  variable Parent
  variable PortDir
  set a [find $side $a]
  set b [find $side $b]
  if {$a eq $b} return
  set rank_a [expr {[string match "1'b*" $a] ? 2 : [info exists PortDir($side,$a)] ? 1 : 0}]
  set rank_b [expr {[string match "1'b*" $b] ? 2 : [info exists PortDir($side,$b)] ? 1 : 0}]
  if {$rank_a == 2 && $rank_b == 2} { fail 2 "constant 0 and 1 joined in one net" }
  if {$rank_b > $rank_a} {
    set Parent($side,$a) $b
  } else {
    set Parent($side,$b) $a
  }
}

# Drivers and loads
proc baseline::connect_netlist {side file} {
  variable Cells
  variable Master
  variable Pins
  variable Ports
  variable PortDir
  variable Driver
  variable Loads
  variable Names
  variable Lib
  variable Parent
  foreach name [array names Parent "$side,*"] {
    set bit [string range $name [string length $side,] end]
    lappend Names($side,[find $side $bit]) $bit
  }
  foreach port $Ports($side) {
    set net [find $side $port]
    lappend Names($side,$net) $port
    if {$PortDir($side,$port) eq "input"} {
      set_driver $side $net [list port $port] $file
    } else {
      lappend Loads($side,$net) [list port $port]
    }
  }
  foreach inst $Cells($side) {
    set master $Master($side,$inst)
    set kind [load_master $master]
    if {$kind eq "none"} { fail 2 "$file: $inst is of $master, which no Liberty file describes" }
    set bits {}
    foreach {pin connected} $Pins($side,$inst) {
      if {[info exists Lib(members,$master,$pin)]} {
        set members $Lib(members,$master,$pin)
        if {[llength $members] != [llength $connected]} {
          fail 2 "$file: $inst/$pin takes [llength $members] bits, [llength $connected] given"
        }
        foreach member $members bit $connected { lappend bits $member $bit }
      } elseif {[llength $connected] != 1} {
        fail 2 "$file: pin $inst/$pin has [llength $connected] bits"
      } else {
        lappend bits $pin [lindex $connected 0]
      }
    }
    set pins {}
    foreach {pin bit} $bits {
      set net [find $side $bit]
      lappend pins $pin $net
      if {$pin in $Lib(outputs,$master)} {
        set_driver $side $net [list $inst $pin] $file
      } elseif {$pin in $Lib(inputs,$master)} {
        lappend Loads($side,$net) [list $inst $pin]
      } elseif {![info exists Lib(inouts,$master)] || $pin ni $Lib(inouts,$master)} {
        fail 2 "$file: $master has no pin $pin ($inst)"
      }
    }
    set Pins($side,$inst) $pins
  }
}

proc baseline::set_driver {side net driver file} {
  variable Driver
  if {[string match "1'b*" $net]} {
    fail 2 "$file: [join $driver /] drives a constant"
  }
  if {[info exists Driver($side,$net)]} {
    fail 2 "$file: net $net has two drivers ([join $Driver($side,$net) /] and [join $driver /])"
  }
  set Driver($side,$net) $driver
}

proc baseline::pin_net {side inst pin} {
  variable Pins
  if {![dict exists $Pins($side,$inst) $pin]} { return "" }
  return [dict get $Pins($side,$inst) $pin]
}

# Net seen through buffers and inverter pairs. Constants come back as 1'b0
# or 1'b1, and the output of an inverter stands for its own complement.
proc baseline::root {side net} {
  variable Driver
  variable Master
  variable Lib
  variable Root
  if {[info exists Root($side,$net)]} { return $Root($side,$net) }
  set result $net
  if {[string match "1'b*" $net]} {
    return $net
  } elseif {![info exists Driver($side,$net)]} {
    set result "1'b0"
  } else {
    lassign $Driver($side,$net) inst pin
    if {$inst ne "port"} {
      set master $Master($side,$inst)
      set kind $Lib(kind,$master)
      set input ""
      if {$kind in {buffer inverter}} {
        set input [pin_net $side $inst [lindex $Lib(inputs,$master) 0]]
      }
      if {$kind eq "tie0"} {
        set result "1'b0"
      } elseif {$kind eq "tie1"} {
        set result "1'b1"
      } elseif {$kind eq "buffer" && $input ne ""} {
        set result [root $side $input]
      } elseif {$kind eq "inverter" && $input ne ""} {
        set inner [root $side $input]
        if {$inner eq "1'b0"} {
          set result "1'b1"
        } elseif {$inner eq "1'b1"} {
          set result "1'b0"
        } elseif {[info exists Driver($side,$inner)]} {
          lassign $Driver($side,$inner) inner_inst
          if {$inner_inst ne "port" && $Lib(kind,$Master($side,$inner_inst)) eq "inverter"} {
            set result [root $side [pin_net $side $inner_inst [lindex $Lib(inputs,$Master($side,$inner_inst)) 0]]]
          }
        }
      }
    }
  }
  set Root($side,$net) $result
  return $result
}
