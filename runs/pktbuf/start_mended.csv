# written by runs/pktbuf/figures.py from build/signoff/pktbuf-start/report.json of the mended start
figure,value
synth_cells,26199
logic_cells,23478
registers,4971
placed_cells,32940
cell_area_um2,533907.1584
macro_area_um2,460164.412
core_area_um2,1503283.0176
utilisation_pct,66.12670792935857
wire_length_um,1308037.595
vias,192876
router_violations,0
drc_violations,0
clock_latency_ns,1.89549827077748
clock_skew_ns,0.17495000000000016
setup_wns_eg_a_slow_1p08V_125C_ns,0.0
setup_tns_eg_a_slow_1p08V_125C_ns,0.0
setup_worst_slack_eg_a_slow_1p08V_125C_ns,0.043781
hold_wns_eg_a_slow_1p08V_125C_ns,0.0
hold_tns_eg_a_slow_1p08V_125C_ns,0.0
hold_worst_slack_eg_a_slow_1p08V_125C_ns,0.16
setup_wns_eg_a_typ_1p20V_25C_ns,0.0
setup_tns_eg_a_typ_1p20V_25C_ns,0.0
setup_worst_slack_eg_a_typ_1p20V_25C_ns,2.1874
hold_wns_eg_a_typ_1p20V_25C_ns,0.0
hold_tns_eg_a_typ_1p20V_25C_ns,0.0
hold_worst_slack_eg_a_typ_1p20V_25C_ns,0.080242
setup_wns_eg_a_fast_1p32V_m40C_ns,0.0
setup_tns_eg_a_fast_1p32V_m40C_ns,0.0
setup_worst_slack_eg_a_fast_1p32V_m40C_ns,3.1557
hold_wns_eg_a_fast_1p32V_m40C_ns,0.0
hold_tns_eg_a_fast_1p32V_m40C_ns,0.0
hold_worst_slack_eg_a_fast_1p32V_m40C_ns,0.033372
setup_wns_eg_b_slow_1p08V_125C_ns,0.0
setup_tns_eg_b_slow_1p08V_125C_ns,0.0
setup_worst_slack_eg_b_slow_1p08V_125C_ns,0.043781
hold_wns_eg_b_slow_1p08V_125C_ns,0.0
hold_tns_eg_b_slow_1p08V_125C_ns,0.0
hold_worst_slack_eg_b_slow_1p08V_125C_ns,0.16
setup_wns_eg_b_typ_1p20V_25C_ns,0.0
setup_tns_eg_b_typ_1p20V_25C_ns,0.0
setup_worst_slack_eg_b_typ_1p20V_25C_ns,2.1874
hold_wns_eg_b_typ_1p20V_25C_ns,0.0
hold_tns_eg_b_typ_1p20V_25C_ns,0.0
hold_worst_slack_eg_b_typ_1p20V_25C_ns,0.080242
setup_wns_eg_b_fast_1p32V_m40C_ns,0.0
setup_tns_eg_b_fast_1p32V_m40C_ns,0.0
setup_worst_slack_eg_b_fast_1p32V_m40C_ns,3.1557
hold_wns_eg_b_fast_1p32V_m40C_ns,0.0
hold_tns_eg_b_fast_1p32V_m40C_ns,0.0
hold_worst_slack_eg_b_fast_1p32V_m40C_ns,0.033372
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
parasitics_status,open
clocks_status,pass
power_status,pass
ir_status,pass
