# written by runs/pktbuf/figures.py from build/signoff/pktbuf-start/report.json
figure,value
synth_cells,25419
logic_cells,22856
registers,4896
placed_cells,31912
cell_area_um2,521262.6048
macro_area_um2,460164.412
core_area_um2,1503283.0176
utilisation_pct,65.28557865084207
wire_length_um,1317502.155
vias,189339
router_violations,0
drc_violations,0
clock_latency_ns,2.0878458596491227
clock_skew_ns,0.23060699999999978
setup_wns_eg_a_slow_1p08V_125C_ns,-0.39887
setup_tns_eg_a_slow_1p08V_125C_ns,-2.463
setup_worst_slack_eg_a_slow_1p08V_125C_ns,-0.39887
hold_wns_eg_a_slow_1p08V_125C_ns,0.0
hold_tns_eg_a_slow_1p08V_125C_ns,0.0
hold_worst_slack_eg_a_slow_1p08V_125C_ns,0.20027
setup_wns_eg_a_typ_1p20V_25C_ns,0.0
setup_tns_eg_a_typ_1p20V_25C_ns,0.0
setup_worst_slack_eg_a_typ_1p20V_25C_ns,2.0774
hold_wns_eg_a_typ_1p20V_25C_ns,0.0
hold_tns_eg_a_typ_1p20V_25C_ns,0.0
hold_worst_slack_eg_a_typ_1p20V_25C_ns,0.10828
setup_wns_eg_a_fast_1p32V_m40C_ns,0.0
setup_tns_eg_a_fast_1p32V_m40C_ns,0.0
setup_worst_slack_eg_a_fast_1p32V_m40C_ns,3.0838
hold_wns_eg_a_fast_1p32V_m40C_ns,0.0
hold_tns_eg_a_fast_1p32V_m40C_ns,0.0
hold_worst_slack_eg_a_fast_1p32V_m40C_ns,0.053838
setup_wns_eg_b_slow_1p08V_125C_ns,-0.39887
setup_tns_eg_b_slow_1p08V_125C_ns,-2.463
setup_worst_slack_eg_b_slow_1p08V_125C_ns,-0.39887
hold_wns_eg_b_slow_1p08V_125C_ns,0.0
hold_tns_eg_b_slow_1p08V_125C_ns,0.0
hold_worst_slack_eg_b_slow_1p08V_125C_ns,0.20027
setup_wns_eg_b_typ_1p20V_25C_ns,0.0
setup_tns_eg_b_typ_1p20V_25C_ns,0.0
setup_worst_slack_eg_b_typ_1p20V_25C_ns,2.0774
hold_wns_eg_b_typ_1p20V_25C_ns,0.0
hold_tns_eg_b_typ_1p20V_25C_ns,0.0
hold_worst_slack_eg_b_typ_1p20V_25C_ns,0.10828
setup_wns_eg_b_fast_1p32V_m40C_ns,0.0
setup_tns_eg_b_fast_1p32V_m40C_ns,0.0
setup_worst_slack_eg_b_fast_1p32V_m40C_ns,3.0838
hold_wns_eg_b_fast_1p32V_m40C_ns,0.0
hold_tns_eg_b_fast_1p32V_m40C_ns,0.0
hold_worst_slack_eg_b_fast_1p32V_m40C_ns,0.053838
equiv_status,pass
rtl_status,pass
structure_status,pass
crossings_status,pass
placement_status,pass
routing_status,pass
antenna_status,pass
drc_status,pass
lvs_status,pass
electrical_status,fail
parasitics_status,fail
clocks_status,pass
power_status,pass
ir_status,pass
