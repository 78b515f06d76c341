*SPEF "IEEE 1481-1998"
*DESIGN "t3_clock_pin_move"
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

*D_NET a_in 0.005700
*CONN
*P a_in I
*I a_reg:D I
*CAP
1 a_in 0.002850
2 a_reg:D 0.002850
*RES
1 a_in a_reg:D 0.068394
*END

*D_NET a_out 0.001683
*CONN
*I u_a_out:X O
*P a_out O
*CAP
1 u_a_out:X 0.000842
2 a_out 0.000842
*RES
1 u_a_out:X a_out 0.020201
*END

*D_NET a_q 0.002833
*CONN
*I a_reg:Q O
*I u_a_out:A I
*CAP
1 a_reg:Q 0.001416
2 u_a_out:A 0.001416
*RES
1 a_reg:Q u_a_out:A 0.033995
*END

*D_NET ck_early 0.006557
*CONN
*I u_ck_early:X O
*I mv_reg:CLK I
*I cap_reg:CLK I
*CAP
1 u_ck_early:X 0.001591
2 mv_reg:CLK 0.003278
3 cap_reg:CLK 0.001687
*RES
1 u_ck_early:X mv_reg:CLK 0.038190
2 mv_reg:CLK cap_reg:CLK 0.040493
*END

*D_NET ck_early_1 0.000736
*CONN
*I u_ck_early_1:X O
*I u_ck_early:A I
*CAP
1 u_ck_early_1:X 0.000368
2 u_ck_early:A 0.000368
*RES
1 u_ck_early_1:X u_ck_early:A 0.008829
*END

*D_NET ck_late 0.002088
*CONN
*I u_ck_late:X O
*I a_reg:CLK I
*CAP
1 u_ck_late:X 0.001044
2 a_reg:CLK 0.001044
*RES
1 u_ck_late:X a_reg:CLK 0.025057
*END

*D_NET ck_late_1 0.000368
*CONN
*I u_ck_late_1:X O
*I u_ck_late_2:A I
*CAP
1 u_ck_late_1:X 0.000184
2 u_ck_late_2:A 0.000184
*RES
1 u_ck_late_1:X u_ck_late_2:A 0.004417
*END

*D_NET ck_late_2 0.000368
*CONN
*I u_ck_late_2:X O
*I u_ck_late_3:A I
*CAP
1 u_ck_late_2:X 0.000184
2 u_ck_late_3:A 0.000184
*RES
1 u_ck_late_2:X u_ck_late_3:A 0.004417
*END

*D_NET ck_late_3 0.000368
*CONN
*I u_ck_late_3:X O
*I u_ck_late_4:A I
*CAP
1 u_ck_late_3:X 0.000184
2 u_ck_late_4:A 0.000184
*RES
1 u_ck_late_3:X u_ck_late_4:A 0.004417
*END

*D_NET ck_late_4 0.000368
*CONN
*I u_ck_late_4:X O
*I u_ck_late_5:A I
*CAP
1 u_ck_late_4:X 0.000184
2 u_ck_late_5:A 0.000184
*RES
1 u_ck_late_4:X u_ck_late_5:A 0.004417
*END

*D_NET ck_late_5 0.000368
*CONN
*I u_ck_late_5:X O
*I u_ck_late:A I
*CAP
1 u_ck_late_5:X 0.000184
2 u_ck_late:A 0.000184
*RES
1 u_ck_late_5:X u_ck_late:A 0.004417
*END

*D_NET ck_root 0.001805
*CONN
*I u_ck_root:X O
*I u_ck_late_1:A I
*I u_ck_early_1:A I
*CAP
1 u_ck_root:X 0.000184
2 u_ck_late_1:A 0.000902
3 u_ck_early_1:A 0.000718
*RES
1 u_ck_root:X u_ck_late_1:A 0.004417
2 u_ck_late_1:A u_ck_early_1:A 0.017237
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

*D_NET d_in 0.003264
*CONN
*P d_in I
*I mv_reg:D I
*CAP
1 d_in 0.001632
2 mv_reg:D 0.001632
*RES
1 d_in mv_reg:D 0.039165
*END

*D_NET mv_d 0.001037
*CONN
*I u_mv_buf:X O
*I cap_reg:D I
*CAP
1 u_mv_buf:X 0.000518
2 cap_reg:D 0.000518
*RES
1 u_mv_buf:X cap_reg:D 0.012443
*END

*D_NET mv_q 0.000105
*CONN
*I mv_reg:Q O
*I u_mv_buf:A I
*CAP
1 mv_reg:Q 0.000052
2 u_mv_buf:A 0.000052
*RES
1 mv_reg:Q u_mv_buf:A 0.001254
*END

*D_NET q_out 0.004148
*CONN
*I cap_reg:Q O
*P q_out O
*CAP
1 cap_reg:Q 0.002074
2 q_out 0.002074
*RES
1 cap_reg:Q q_out 0.049778
*END

*D_NET rst_n 0.007267
*CONN
*P rst_n I
*I mv_reg:RESET_B I
*I cap_reg:RESET_B I
*I a_reg:RESET_B I
*CAP
1 rst_n 0.001159
2 mv_reg:RESET_B 0.002687
3 cap_reg:RESET_B 0.000946
4 a_reg:RESET_B 0.002474
*RES
1 rst_n mv_reg:RESET_B 0.027816
2 mv_reg:RESET_B a_reg:RESET_B 0.036674
3 a_reg:RESET_B cap_reg:RESET_B 0.022709
*END

