set build build/hdrparse
if {[info exists ::env(HDRPARSE_BUILD)]} { set build $::env(HDRPARSE_BUILD) }
set signoff build/signoff/hdrparse-start
if {[info exists ::env(HDRPARSE_START_SIGNOFF)]} { set signoff $::env(HDRPARSE_START_SIGNOFF) }
set results $build/full/results
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set block(top) hdrparse
set block(odb) $results/6_final.odb
set block(current) $results/6_final.v
set block(lef) [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set block(fill_rules) $platform/fill.json

# CORNERS
set block(corners) {slow fast}
set block(lib,slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set block(lib,fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set block(spef,slow) $signoff/parasitics/slow_1p08V_125C.spef
set block(spef,fast) $signoff/parasitics/fast_1p32V_m40C.spef

# MODES
set block(modes) {func}
set block(sdc,func) tests/cases/hdrparse/constraints/hdrparse.sdc
