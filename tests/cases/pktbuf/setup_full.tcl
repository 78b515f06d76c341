set build build/pktbuf
if {[info exists ::env(PKTBUF_BUILD)]} { set build $::env(PKTBUF_BUILD) }
set signoff build/eco/pktbuf/full/start-signoff
if {[info exists ::env(PKTBUF_START_SIGNOFF)]} { set signoff $::env(PKTBUF_START_SIGNOFF) }
set results $build/full/results/ihp-sg13g2/pktbuf/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set block(top) pktbuf
set block(odb) $results/6_final.odb
set block(current) $results/6_final.v
set block(lef) [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef]

# CORNERS
# The SRAM has no fast view at -40 C, so its -55 C view stands in.
set block(corners) {slow fast}
set block(lib,slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib]
set block(lib,fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]
set block(spef,slow) $signoff/parasitics/slow_1p08V_125C.spef
set block(spef,fast) $signoff/parasitics/fast_1p32V_m40C.spef

# MODES
set block(modes) {eg_a eg_b}
set block(sdc,eg_a) tests/cases/pktbuf/constraints/pktbuf_eg_a.sdc
set block(sdc,eg_b) tests/cases/pktbuf/constraints/pktbuf_eg_b.sdc
