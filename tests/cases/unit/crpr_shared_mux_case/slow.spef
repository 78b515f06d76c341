*SPEF "IEEE 1481-1998"
*DESIGN "crpr_shared_mux_case"
*DATE ""
*VENDOR ""
*PROGRAM "write_export.tcl"
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET a_in 0.007524
*CONN
*P a_in I
*I near_reg:D I
*CAP
1 a_in 0.003762
2 near_reg:D 0.003762
*RES
1 a_in near_reg:D 0.090282
*END

*D_NET b_in 0.000615
*CONN
*P b_in I
*I far_reg:D I
*CAP
1 b_in 0.000308
2 far_reg:D 0.000308
*RES
1 b_in far_reg:D 0.007382
*END

*D_NET cap_d 0.002223
*CONN
*I u_cap_buf:X O
*I cap_reg:D I
*CAP
1 u_cap_buf:X 0.001112
2 cap_reg:D 0.001112
*RES
1 u_cap_buf:X cap_reg:D 0.026682
*END

*D_NET ck_a0 0.001250
*CONN
*I u_ck_a0:X O
*I u_ck_mux:A0 I
*CAP
1 u_ck_a0:X 0.000625
2 u_ck_mux:A0 0.000625
*RES
1 u_ck_a0:X u_ck_mux:A0 0.014997
*END

*D_NET ck_a1 0.000368
*CONN
*I u_ck_a1:X O
*I u_ck_leaf_a:A I
*CAP
1 u_ck_a1:X 0.000184
2 u_ck_leaf_a:A 0.000184
*RES
1 u_ck_a1:X u_ck_leaf_a:A 0.004417
*END

*D_NET ck_b0 0.000939
*CONN
*I u_ck_b0:X O
*I u_ck_mux:A1 I
*CAP
1 u_ck_b0:X 0.000469
2 u_ck_mux:A1 0.000469
*RES
1 u_ck_b0:X u_ck_mux:A1 0.011263
*END

*D_NET ck_leaf_a 0.004824
*CONN
*I u_ck_leaf_a:X O
*I near_reg:CLK I
*I cap_reg:CLK I
*CAP
1 u_ck_leaf_a:X 0.001044
2 near_reg:CLK 0.001368
3 cap_reg:CLK 0.002412
*RES
1 u_ck_leaf_a:X cap_reg:CLK 0.025057
2 cap_reg:CLK near_reg:CLK 0.032832
*END

*D_NET ck_leaf_b 0.001169
*CONN
*I u_ck_leaf_b:X O
*I far_reg:CLK I
*CAP
1 u_ck_leaf_b:X 0.000584
2 far_reg:CLK 0.000584
*RES
1 u_ck_leaf_b:X far_reg:CLK 0.014022
*END

*D_NET ck_mux 0.001177
*CONN
*I u_ck_mux:X O
*I u_ck_trunk:A I
*CAP
1 u_ck_mux:X 0.000589
2 u_ck_trunk:A 0.000589
*RES
1 u_ck_mux:X u_ck_trunk:A 0.014125
*END

*D_NET ck_trunk 0.002540
*CONN
*I u_ck_trunk:X O
*I u_ck_leaf_b:A I
*I u_ck_a1:A I
*CAP
1 u_ck_trunk:X 0.001270
2 u_ck_leaf_b:A 0.000368
3 u_ck_a1:A 0.000902
*RES
1 u_ck_trunk:X u_ck_leaf_b:A 0.008829
2 u_ck_trunk:X u_ck_a1:A 0.021654
*END

*D_NET clk_a 0.000587
*CONN
*P clk_a I
*I u_ck_a0:A I
*CAP
1 clk_a 0.000293
2 u_ck_a0:A 0.000293
*RES
1 clk_a u_ck_a0:A 0.007039
*END

*D_NET clk_b 0.000868
*CONN
*P clk_b I
*I u_ck_b0:A I
*CAP
1 clk_b 0.000434
2 u_ck_b0:A 0.000434
*RES
1 clk_b u_ck_b0:A 0.010414
*END

*D_NET e_out 0.005516
*CONN
*I cap_reg:Q O
*P e_out O
*CAP
1 cap_reg:Q 0.002758
2 e_out 0.002758
*RES
1 cap_reg:Q e_out 0.066194
*END

*D_NET far_q 0.003156
*CONN
*I far_reg:Q O
*I u_cap_buf:A I
*CAP
1 far_reg:Q 0.001578
2 u_cap_buf:A 0.001578
*RES
1 far_reg:Q u_cap_buf:A 0.037871
*END

*D_NET n_out 0.002048
*CONN
*I u_near_buf:X O
*P n_out O
*CAP
1 u_near_buf:X 0.001024
2 n_out 0.001024
*RES
1 u_near_buf:X n_out 0.024578
*END

*D_NET near_q 0.001083
*CONN
*I near_reg:Q O
*I u_near_buf:A I
*CAP
1 near_reg:Q 0.000541
2 u_near_buf:A 0.000541
*RES
1 near_reg:Q u_near_buf:A 0.012996
*END

*D_NET rst_n 0.009527
*CONN
*P rst_n I
*I near_reg:RESET_B I
*I far_reg:RESET_B I
*I cap_reg:RESET_B I
*CAP
1 rst_n 0.003395
2 near_reg:RESET_B 0.001368
3 far_reg:RESET_B 0.001193
4 cap_reg:RESET_B 0.003570
*RES
1 rst_n far_reg:RESET_B 0.028637
2 rst_n cap_reg:RESET_B 0.052850
3 cap_reg:RESET_B near_reg:RESET_B 0.032832
*END

*D_NET sel 0.002116
*CONN
*P sel I
*I u_ck_mux:S I
*CAP
1 sel 0.001058
2 u_ck_mux:S 0.001058
*RES
1 sel u_ck_mux:S 0.025388
*END

