# Writes export/current.v, revised.v and place.tsv of this case:
#
#   openroad -no_init -exit tests/cases/unit/advisory_swap_budget/make_netlists.tcl
#
# The generated files are committed. PK_OUT writes them elsewhere.

set here [file dirname [file normalize [info script]]]
if {[info exists ::env(PK_OUT)]} { set here [file normalize $::env(PK_OUT)] }
file mkdir $here/export
set top advisory_swap_budget
set registers 180
set spares [expr {2 * $registers + 20}]
set width 115.2
set height 3.78

proc orient {row} { return [expr {$row % 2 == 0 ? "R0" : "MX"}] }

# PLACEMENT
# Rows 0 and 1 hold z_q_reg and its two and4 spares. Every later row holds a
# clock buffer and registers, each followed by a tie cell and two nand2 spares.
set places [list \
  [list z_q_reg sg13g2_dfrbpq_1 4.80 0.0 R0 0] \
  [list u_ckbuf_z sg13g2_buf_1 2.40 0.0 R0 0] \
  [list spare_and4_near sg13g2_and4_1 4.80 $height MX 1] \
  [list spare_and4_far sg13g2_and4_1 105.60 $height MX 1] \
  [list u_tie_t sg13g2_tielo 2.40 $height MX 1] \
  [list u_zbuf sg13g2_buf_1 0.48 0.0 R0 0]]
set chain {}      ;# register index, row
set spare_ties {} ;# spare index, tie cell
set ties {}
set rows {}
set i 0
set s 0
set row 2
while {$i < $registers || $s < $spares} {
  set y [expr {$row * $height}]
  set x 0.48
  lappend rows $row
  lappend places [list [format u_ckbuf_%02d $row] sg13g2_buf_1 $x $y [orient $row] 0]
  set x [expr {$x + 2.40}]
  while {$x + 13.44 + 2.40 + 4.80 < $width} {
    if {$i < $registers} {
      lappend places [list [format b%03d_q_reg $i] sg13g2_dfrbpq_1 $x $y [orient $row] 0]
      lappend chain [list $i $row]
      incr i
      set x [expr {$x + 13.44}]
    }
    # One tie cell for each pair of spares keeps every tie net within fanout 8
    set tie [format u_tie_%03d [llength $ties]]
    lappend ties $tie
    lappend places [list $tie sg13g2_tielo $x $y [orient $row] 1]
    set x [expr {$x + 2.40}]
    foreach k {0 1} {
      if {$s < $spares} {
        lappend places [list [format spare_nand_%03d $s] sg13g2_nand2_1 $x $y [orient $row] 1]
        lappend spare_ties [list $s $tie]
        incr s
        set x [expr {$x + 2.40}]
      }
    }
    if {$i >= $registers && $s >= $spares} { break }
  }
  incr row
}

set place [open $here/place.tsv w]
puts $place "instance\tmaster\tx\ty\torient\tstatus\tdont_touch"
foreach entry $places {
  lassign $entry name master x y orientation dont_touch
  puts $place [format "%s\t%s\t%.2f\t%.2f\t%s\tplaced\t%d" $name $master $x $y $orientation $dont_touch]
}
close $place

# NETLISTS
set inputs {clk rst_n a_in c1 c2 c3}
set outputs {z_out b_out}
proc header {file} {
  global top inputs outputs
  puts $file "module $top ([join [concat $inputs $outputs] {, }]);"
  foreach port $inputs { puts $file "  input $port;" }
  foreach port $outputs { puts $file "  output $port;" }
}
proc data_net {index} {
  global registers
  if {$index == $registers - 1} { return b_out }
  return [format b%03d_q $index]
}

set current [open $here/export/current.v w]
header $current
puts $current "  wire clk_z;\n  wire tie_t;"
foreach row $rows { puts $current [format "  wire clk_r%02d;" $row] }
foreach tie $ties { puts $current "  wire ${tie}_lo;" }
for {set k 0} {$k < $registers - 1} {incr k} { puts $current [format "  wire b%03d_q;" $k] }
puts $current "  wire z_d;\n"
puts $current "  sg13g2_buf_1 u_ckbuf_z (.A(clk), .X(clk_z));"
foreach row $rows { puts $current [format "  sg13g2_buf_1 u_ckbuf_%02d (.A(clk), .X(clk_r%02d));" $row $row] }
foreach entry $chain {
  lassign $entry k row
  set d [expr {$k == 0 ? "c1" : [data_net [expr {$k - 1}]]}]
  puts $current [format "  sg13g2_dfrbpq_1 b%03d_q_reg (.CLK(clk_r%02d), .D(%s), .RESET_B(rst_n), .Q(%s));" \
    $k $row $d [data_net $k]]
}
puts $current "  sg13g2_buf_1 u_zbuf (.A(a_in), .X(z_d));"
puts $current "  sg13g2_dfrbpq_1 z_q_reg (.CLK(clk_z), .D(z_d), .RESET_B(rst_n), .Q(z_out));\n"
puts $current "  sg13g2_tielo u_tie_t (.L_LO(tie_t));"
foreach name {spare_and4_near spare_and4_far} {
  puts $current "  sg13g2_and4_1 $name (.A(tie_t), .B(tie_t), .C(tie_t), .D(tie_t), .X());"
}
foreach tie $ties { puts $current "  sg13g2_tielo $tie (.L_LO(${tie}_lo));" }
foreach entry $spare_ties {
  lassign $entry k tie
  puts $current [format "  sg13g2_nand2_1 spare_nand_%03d (.A(%s_lo), .B(%s_lo), .Y());" $k $tie $tie]
}
puts $current "endmodule"
close $current

set revised [open $here/revised.v w]
header $revised
puts $revised "  wire _z_;"
for {set k 0} {$k < $registers - 1} {incr k} { puts $revised [format "  wire b%03d_q;" $k] }
for {set k 0} {$k < $registers} {incr k} { puts $revised [format "  wire _d%03d_;" $k] }
puts $revised ""
for {set k 0} {$k < $registers} {incr k} {
  set a [expr {$k == 0 ? "c1" : [data_net [expr {$k - 1}]]}]
  set b [expr {$k < 2 ? "c2" : [data_net [expr {$k - 2}]]}]
  puts $revised [format "  sg13g2_nand2_1 _a%03d_ (.A(%s), .B(%s), .Y(_d%03d_));" $k $a $b $k]
  puts $revised [format "  sg13g2_dfrbpq_1 b%03d_q_reg (.CLK(clk), .D(_d%03d_), .RESET_B(rst_n), .Q(%s));" \
    $k $k [data_net $k]]
}
puts $revised "  sg13g2_and4_1 _z0_ (.A(a_in), .B(c1), .C(c2), .D(c3), .X(_z_));"
puts $revised "  sg13g2_dfrbpq_1 z_q_reg (.CLK(clk), .D(_z_), .RESET_B(rst_n), .Q(z_out));"
puts $revised "endmodule"
close $revised
