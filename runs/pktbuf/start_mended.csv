# written by runs/pktbuf/figures.py from build/signoff/pktbuf-start/report.json of the mended start
figure,value
synth_cells,25940
logic_cells,23262
registers,5006
placed_cells,33005
cell_area_um2,537786.3456
macro_area_um2,460164.412
core_area_um2,1503283.0176
utilisation_pct,66.38475562593891
wire_length_um,1310209.6
vias,192147
router_violations,0
drc_violations,0
clock_latency_ns,2.1997660650134048
clock_skew_ns,0.1763030000000001
setup_wns_eg_a_slow_1p08V_125C_ns,0.0
setup_tns_eg_a_slow_1p08V_125C_ns,0.0
setup_worst_slack_eg_a_slow_1p08V_125C_ns,0.068633
hold_wns_eg_a_slow_1p08V_125C_ns,0.0
hold_tns_eg_a_slow_1p08V_125C_ns,0.0
hold_worst_slack_eg_a_slow_1p08V_125C_ns,0.20076
setup_wns_eg_a_typ_1p20V_25C_ns,0.0
setup_tns_eg_a_typ_1p20V_25C_ns,0.0
setup_worst_slack_eg_a_typ_1p20V_25C_ns,1.9984
hold_wns_eg_a_typ_1p20V_25C_ns,0.0
hold_tns_eg_a_typ_1p20V_25C_ns,0.0
hold_worst_slack_eg_a_typ_1p20V_25C_ns,0.11894
setup_wns_eg_a_fast_1p32V_m40C_ns,0.0
setup_tns_eg_a_fast_1p32V_m40C_ns,0.0
setup_worst_slack_eg_a_fast_1p32V_m40C_ns,3.0587
hold_wns_eg_a_fast_1p32V_m40C_ns,0.0
hold_tns_eg_a_fast_1p32V_m40C_ns,0.0
hold_worst_slack_eg_a_fast_1p32V_m40C_ns,0.061117
setup_wns_eg_b_slow_1p08V_125C_ns,0.0
setup_tns_eg_b_slow_1p08V_125C_ns,0.0
setup_worst_slack_eg_b_slow_1p08V_125C_ns,0.068633
hold_wns_eg_b_slow_1p08V_125C_ns,0.0
hold_tns_eg_b_slow_1p08V_125C_ns,0.0
hold_worst_slack_eg_b_slow_1p08V_125C_ns,0.20076
setup_wns_eg_b_typ_1p20V_25C_ns,0.0
setup_tns_eg_b_typ_1p20V_25C_ns,0.0
setup_worst_slack_eg_b_typ_1p20V_25C_ns,1.9984
hold_wns_eg_b_typ_1p20V_25C_ns,0.0
hold_tns_eg_b_typ_1p20V_25C_ns,0.0
hold_worst_slack_eg_b_typ_1p20V_25C_ns,0.11894
setup_wns_eg_b_fast_1p32V_m40C_ns,0.0
setup_tns_eg_b_fast_1p32V_m40C_ns,0.0
setup_worst_slack_eg_b_fast_1p32V_m40C_ns,3.0587
hold_wns_eg_b_fast_1p32V_m40C_ns,0.0
hold_tns_eg_b_fast_1p32V_m40C_ns,0.0
hold_worst_slack_eg_b_fast_1p32V_m40C_ns,0.061117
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
parasitics_status,pass
clocks_status,pass
power_status,pass
ir_status,pass
