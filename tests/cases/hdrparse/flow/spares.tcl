source [file join [file dirname [info script]] .. .. common spares.tcl]

# CLUSTERS
# About 3% of the planned cells as combinational spares, in clusters of ten with one flop each.
spares::insert \
  -mix {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 1 sg13g2_and2_1 1 sg13g2_a21oi_1 1
        sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1} \
  -flop sg13g2_dfrbpq_1 \
  -clocks {clk_line clk_reg} \
  -clusters $::env(SPARE_CLUSTERS) \
  -jitter 0.35 \
  -seed 23
