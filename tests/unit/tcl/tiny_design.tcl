# Builds the placed design of tests/cases/unit/changelist/tiny.v in the open
# database. Instances sit on fixed sites so that every run sees the same block.

read_lef $::env(PK_TECH_LEF)
read_lef $::env(PK_CELL_LEF)
read_liberty $::env(PK_LIB)
read_verilog $::env(PK_VERILOG)
link_design $::env(PK_TOP)

initialize_floorplan -die_area {0 0 60.48 37.8} -core_area {4.8 3.78 55.68 34.02} -site CoreSite

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT
set places {
  u_ckbuf       4.8  3.78 R0
  u_nand        9.6  3.78 R0
  u_inv        14.4  3.78 R0
  q_reg        19.2  3.78 R0
  u_tie_lo     34.56 3.78 R0
  spare_nand_0 38.4  3.78 R0
  spare_and_0  42.24 3.78 R0
  spare_ff_0    4.8  7.56 MX
  u_tie_hi     19.2  7.56 MX
  u_guard      24.0  7.56 MX
  u_free       28.8  7.56 MX
  u_dt         33.6  7.56 MX
  u_fixed      38.4  7.56 MX
}
foreach {name x y orient} $places {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
# FIRM is the database status that DEF writes as FIXED
[$block findInst u_fixed] setPlacementStatus FIRM

# CONSTRAINTS AND FLAGS
create_clock -name clk -period 10 [get_ports clk]
foreach name {clk clk_l} {
  [$block findNet $name] setSigType CLOCK
}
[$block findNet guard_net] setDoNotTouch 1
foreach name {u_dt spare_nand_0 spare_and_0 spare_ff_0} {
  [$block findInst $name] setDoNotTouch 1
}
odb::dbBlockage_create $block [expr {round(40.32 * $dbu)}] [expr {round(22.68 * $dbu)}] \
  [expr {round(49.92 * $dbu)}] [expr {round(30.24 * $dbu)}]
