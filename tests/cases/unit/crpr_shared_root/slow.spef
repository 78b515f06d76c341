*SPEF "IEEE 1481-1998"
*DESIGN "crpr_shared_root"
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

*D_NET b_in 0.002245
*CONN
*P b_in I
*I far_reg:D I
*CAP
1 b_in 0.001123
2 far_reg:D 0.001123
*RES
1 b_in far_reg:D 0.026944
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

*D_NET ck_a1 0.000368
*CONN
*I u_ck_a1:X O
*I u_ck_a2:A I
*CAP
1 u_ck_a1:X 0.000184
2 u_ck_a2:A 0.000184
*RES
1 u_ck_a1:X u_ck_a2:A 0.004417
*END

*D_NET ck_a2 0.000368
*CONN
*I u_ck_a2:X O
*I u_ck_leaf_a:A I
*CAP
1 u_ck_a2:X 0.000184
2 u_ck_leaf_a:A 0.000184
*RES
1 u_ck_a2:X u_ck_leaf_a:A 0.004417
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

*D_NET ck_leaf_b 0.001632
*CONN
*I u_ck_leaf_b:X O
*I far_reg:CLK I
*CAP
1 u_ck_leaf_b:X 0.000816
2 far_reg:CLK 0.000816
*RES
1 u_ck_leaf_b:X far_reg:CLK 0.019585
*END

*D_NET ck_root 0.000368
*CONN
*I u_ck_root:X O
*I u_ck_trunk:A I
*CAP
1 u_ck_root:X 0.000184
2 u_ck_trunk:A 0.000184
*RES
1 u_ck_root:X u_ck_trunk:A 0.004417
*END

*D_NET ck_trunk 0.001892
*CONN
*I u_ck_trunk:X O
*I u_ck_leaf_b:A I
*I u_ck_a1:A I
*CAP
1 u_ck_trunk:X 0.000946
2 u_ck_leaf_b:A 0.000762
3 u_ck_a1:A 0.000184
*RES
1 u_ck_trunk:X u_ck_a1:A 0.004417
2 u_ck_trunk:X u_ck_leaf_b:A 0.018291
*END

*D_NET clk 0.000587
*CONN
*P clk I
*I u_ck_root:A I
*CAP
1 clk 0.000293
2 u_ck_root:A 0.000293
*RES
1 clk u_ck_root:A 0.007039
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

*D_NET f_out 0.002048
*CONN
*I u_far_buf:X O
*P f_out O
*CAP
1 u_far_buf:X 0.001024
2 f_out 0.001024
*RES
1 u_far_buf:X f_out 0.024578
*END

*D_NET far_d 0.004205
*CONN
*I u_far_dly:X O
*I u_far_buf:A I
*CAP
1 u_far_dly:X 0.002103
2 u_far_buf:A 0.002103
*RES
1 u_far_dly:X u_far_buf:A 0.050462
*END

*D_NET far_q 0.000551
*CONN
*I far_reg:Q O
*I u_far_dly:A I
*CAP
1 far_reg:Q 0.000275
2 u_far_dly:A 0.000275
*RES
1 far_reg:Q u_far_dly:A 0.006606
*END

*D_NET near_q 0.004191
*CONN
*I near_reg:Q O
*I u_cap_buf:A I
*CAP
1 near_reg:Q 0.002096
2 u_cap_buf:A 0.002096
*RES
1 near_reg:Q u_cap_buf:A 0.050297
*END

*D_NET rst_n 0.008519
*CONN
*P rst_n I
*I near_reg:RESET_B I
*I far_reg:RESET_B I
*I cap_reg:RESET_B I
*CAP
1 rst_n 0.001261
2 near_reg:RESET_B 0.001368
3 far_reg:RESET_B 0.002891
4 cap_reg:RESET_B 0.002998
*RES
1 rst_n far_reg:RESET_B 0.030267
2 far_reg:RESET_B cap_reg:RESET_B 0.039125
3 cap_reg:RESET_B near_reg:RESET_B 0.032832
*END

