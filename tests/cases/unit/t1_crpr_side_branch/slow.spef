*SPEF "IEEE 1481-1998"
*DESIGN "t1_crpr_side_branch"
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

*D_NET a_in 0.009348
*CONN
*P a_in I
*I near_reg:D I
*CAP
1 a_in 0.004674
2 near_reg:D 0.004674
*RES
1 a_in near_reg:D 0.112170
*END

*D_NET b_in 0.001896
*CONN
*P b_in I
*I far_reg:D I
*CAP
1 b_in 0.000948
2 far_reg:D 0.000948
*RES
1 b_in far_reg:D 0.022749
*END

*D_NET cap_d 0.001867
*CONN
*I u_cap_and:X O
*I cap_reg:D I
*CAP
1 u_cap_and:X 0.000934
2 cap_reg:D 0.000934
*RES
1 u_cap_and:X cap_reg:D 0.022407
*END

*D_NET ck_far 0.001815
*CONN
*I u_ck_far:X O
*I far_reg:CLK I
*CAP
1 u_ck_far:X 0.000907
2 far_reg:CLK 0.000907
*RES
1 u_ck_far:X far_reg:CLK 0.021774
*END

*D_NET ck_long_1 0.000368
*CONN
*I u_ck_long_1:X O
*I u_ck_long_2:A I
*CAP
1 u_ck_long_1:X 0.000184
2 u_ck_long_2:A 0.000184
*RES
1 u_ck_long_1:X u_ck_long_2:A 0.004417
*END

*D_NET ck_long_2 0.000368
*CONN
*I u_ck_long_2:X O
*I u_ck_long_3:A I
*CAP
1 u_ck_long_2:X 0.000184
2 u_ck_long_3:A 0.000184
*RES
1 u_ck_long_2:X u_ck_long_3:A 0.004417
*END

*D_NET ck_long_3 0.000368
*CONN
*I u_ck_long_3:X O
*I u_ck_long_4:A I
*CAP
1 u_ck_long_3:X 0.000184
2 u_ck_long_4:A 0.000184
*RES
1 u_ck_long_3:X u_ck_long_4:A 0.004417
*END

*D_NET ck_long_4 0.000368
*CONN
*I u_ck_long_4:X O
*I u_ck_long_5:A I
*CAP
1 u_ck_long_4:X 0.000184
2 u_ck_long_5:A 0.000184
*RES
1 u_ck_long_4:X u_ck_long_5:A 0.004417
*END

*D_NET ck_long_5 0.000368
*CONN
*I u_ck_long_5:X O
*I u_ck_near:A I
*CAP
1 u_ck_long_5:X 0.000184
2 u_ck_near:A 0.000184
*RES
1 u_ck_long_5:X u_ck_near:A 0.004417
*END

*D_NET ck_near 0.005736
*CONN
*I u_ck_near:X O
*I near_reg:CLK I
*I cap_reg:CLK I
*CAP
1 u_ck_near:X 0.001272
2 near_reg:CLK 0.001596
3 cap_reg:CLK 0.002868
*RES
1 u_ck_near:X cap_reg:CLK 0.030529
2 cap_reg:CLK near_reg:CLK 0.038304
*END

*D_NET ck_root 0.001805
*CONN
*I u_ck_root:X O
*I u_ck_short_1:A I
*I u_ck_long_1:A I
*CAP
1 u_ck_root:X 0.000184
2 u_ck_short_1:A 0.000718
3 u_ck_long_1:A 0.000902
*RES
1 u_ck_root:X u_ck_long_1:A 0.004417
2 u_ck_long_1:A u_ck_short_1:A 0.017237
*END

*D_NET ck_short_1 0.000736
*CONN
*I u_ck_short_1:X O
*I u_ck_far:A I
*CAP
1 u_ck_short_1:X 0.000368
2 u_ck_far:A 0.000368
*RES
1 u_ck_short_1:X u_ck_far:A 0.008829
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

*D_NET e_out 0.011444
*CONN
*I cap_reg:Q O
*P e_out O
*CAP
1 cap_reg:Q 0.005722
2 e_out 0.005722
*RES
1 cap_reg:Q e_out 0.137330
*END

*D_NET far_q 0.001094
*CONN
*I far_reg:Q O
*I u_far_dly:A I
*CAP
1 far_reg:Q 0.000547
2 u_far_dly:A 0.000547
*RES
1 far_reg:Q u_far_dly:A 0.013127
*END

*D_NET n_far 0.003462
*CONN
*I u_far_buf:X O
*I u_cap_and:B I
*CAP
1 u_far_buf:X 0.001731
2 u_cap_and:B 0.001731
*RES
1 u_far_buf:X u_cap_and:B 0.041547
*END

*D_NET n_far_dly 0.002340
*CONN
*I u_far_dly:X O
*I u_far_inv:A I
*CAP
1 u_far_dly:X 0.001170
2 u_far_inv:A 0.001170
*RES
1 u_far_dly:X u_far_inv:A 0.028078
*END

*D_NET n_far_inv 0.002226
*CONN
*I u_far_inv:Y O
*I u_far_buf:A I
*CAP
1 u_far_inv:Y 0.001113
2 u_far_buf:A 0.001113
*RES
1 u_far_inv:Y u_far_buf:A 0.026710
*END

*D_NET n_near 0.003095
*CONN
*I u_near_buf:X O
*I u_cap_and:A I
*CAP
1 u_near_buf:X 0.001548
2 u_cap_and:A 0.001548
*RES
1 u_near_buf:X u_cap_and:A 0.037141
*END

*D_NET near_q 0.003620
*CONN
*I near_reg:Q O
*I u_near_buf:A I
*CAP
1 near_reg:Q 0.001810
2 u_near_buf:A 0.001810
*RES
1 near_reg:Q u_near_buf:A 0.043434
*END

*D_NET rst_n 0.009022
*CONN
*P rst_n I
*I near_reg:RESET_B I
*I far_reg:RESET_B I
*I cap_reg:RESET_B I
*CAP
1 rst_n 0.000475
2 near_reg:RESET_B 0.001596
3 far_reg:RESET_B 0.002915
4 cap_reg:RESET_B 0.004036
*RES
1 rst_n far_reg:RESET_B 0.011400
2 far_reg:RESET_B cap_reg:RESET_B 0.058562
3 cap_reg:RESET_B near_reg:RESET_B 0.038304
*END

*D_NET spare_lo 0.007052
*CONN
*I u_spare_lo:L_LO O
*I spare_inv_0:A I
*CAP
1 u_spare_lo:L_LO 0.003526
2 spare_inv_0:A 0.003526
*RES
1 u_spare_lo:L_LO spare_inv_0:A 0.084622
*END

