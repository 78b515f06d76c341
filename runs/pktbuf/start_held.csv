# written by runs/pktbuf/figures.py from build/signoff/pktbuf-start/report.json of the start of commit 83dd850
figure,value
synth_cells,26113
logic_cells,23362
registers,5021
placed_cells,32988
cell_area_um2,537873.4368
macro_area_um2,460164.412
core_area_um2,1503283.0176
utilisation_pct,66.39054902604923
wire_length_um,1315670.27
vias,192507
router_violations,0
drc_violations,0
clock_latency_ns,2.2227156554959784
clock_skew_ns,0.20311100000000004
setup_wns_eg_a_slow_1p08V_125C_ns,0.0
setup_tns_eg_a_slow_1p08V_125C_ns,0.0
setup_worst_slack_eg_a_slow_1p08V_125C_ns,0.18296
hold_wns_eg_a_slow_1p08V_125C_ns,0.0
hold_tns_eg_a_slow_1p08V_125C_ns,0.0
hold_worst_slack_eg_a_slow_1p08V_125C_ns,0.14865
setup_wns_eg_a_typ_1p20V_25C_ns,0.0
setup_tns_eg_a_typ_1p20V_25C_ns,0.0
setup_worst_slack_eg_a_typ_1p20V_25C_ns,2.153
hold_wns_eg_a_typ_1p20V_25C_ns,0.0
hold_tns_eg_a_typ_1p20V_25C_ns,0.0
hold_worst_slack_eg_a_typ_1p20V_25C_ns,0.10346
setup_wns_eg_a_fast_1p32V_m40C_ns,0.0
setup_tns_eg_a_fast_1p32V_m40C_ns,0.0
setup_worst_slack_eg_a_fast_1p32V_m40C_ns,3.1179
hold_wns_eg_a_fast_1p32V_m40C_ns,0.0
hold_tns_eg_a_fast_1p32V_m40C_ns,0.0
hold_worst_slack_eg_a_fast_1p32V_m40C_ns,0.05445
setup_wns_eg_b_slow_1p08V_125C_ns,0.0
setup_tns_eg_b_slow_1p08V_125C_ns,0.0
setup_worst_slack_eg_b_slow_1p08V_125C_ns,0.18296
hold_wns_eg_b_slow_1p08V_125C_ns,0.0
hold_tns_eg_b_slow_1p08V_125C_ns,0.0
hold_worst_slack_eg_b_slow_1p08V_125C_ns,0.14865
setup_wns_eg_b_typ_1p20V_25C_ns,0.0
setup_tns_eg_b_typ_1p20V_25C_ns,0.0
setup_worst_slack_eg_b_typ_1p20V_25C_ns,2.153
hold_wns_eg_b_typ_1p20V_25C_ns,0.0
hold_tns_eg_b_typ_1p20V_25C_ns,0.0
hold_worst_slack_eg_b_typ_1p20V_25C_ns,0.10346
setup_wns_eg_b_fast_1p32V_m40C_ns,0.0
setup_tns_eg_b_fast_1p32V_m40C_ns,0.0
setup_worst_slack_eg_b_fast_1p32V_m40C_ns,3.1179
hold_wns_eg_b_fast_1p32V_m40C_ns,0.0
hold_tns_eg_b_fast_1p32V_m40C_ns,0.0
hold_worst_slack_eg_b_fast_1p32V_m40C_ns,0.05445
equiv_status,pass
rtl_status,pass
structure_status,pass
crossings_status,pass
placement_status,pass
routing_status,pass
antenna_status,pass
drc_status,pass
lvs_status,pass
electrical_status,open
parasitics_status,fail
clocks_status,pass
power_status,pass
ir_status,pass
