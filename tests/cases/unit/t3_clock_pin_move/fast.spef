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

*D_NET a_in 0.004680
*CONN
*P a_in I
*I a_reg:D I
*CAP
1 a_in 0.002340
2 a_reg:D 0.002340
*RES
1 a_in a_reg:D 0.056095
*END

*D_NET a_out 0.001382
*CONN
*I u_a_out:X O
*P a_out O
*CAP
1 u_a_out:X 0.000691
2 a_out 0.000691
*RES
1 u_a_out:X a_out 0.016568
*END

*D_NET a_q 0.002326
*CONN
*I a_reg:Q O
*I u_a_out:A I
*CAP
1 a_reg:Q 0.001163
2 u_a_out:A 0.001163
*RES
1 a_reg:Q u_a_out:A 0.027882
*END

*D_NET ck_early 0.005384
*CONN
*I u_ck_early:X O
*I mv_reg:CLK I
*I cap_reg:CLK I
*CAP
1 u_ck_early:X 0.001306
2 mv_reg:CLK 0.002692
3 cap_reg:CLK 0.001385
*RES
1 u_ck_early:X mv_reg:CLK 0.031322
2 mv_reg:CLK cap_reg:CLK 0.033211
*END

*D_NET ck_early_1 0.000604
*CONN
*I u_ck_early_1:X O
*I u_ck_early:A I
*CAP
1 u_ck_early_1:X 0.000302
2 u_ck_early:A 0.000302
*RES
1 u_ck_early_1:X u_ck_early:A 0.007242
*END

*D_NET ck_late 0.001714
*CONN
*I u_ck_late:X O
*I a_reg:CLK I
*CAP
1 u_ck_late:X 0.000857
2 a_reg:CLK 0.000857
*RES
1 u_ck_late:X a_reg:CLK 0.020551
*END

*D_NET ck_late_1 0.000302
*CONN
*I u_ck_late_1:X O
*I u_ck_late_2:A I
*CAP
1 u_ck_late_1:X 0.000151
2 u_ck_late_2:A 0.000151
*RES
1 u_ck_late_1:X u_ck_late_2:A 0.003623
*END

*D_NET ck_late_2 0.000302
*CONN
*I u_ck_late_2:X O
*I u_ck_late_3:A I
*CAP
1 u_ck_late_2:X 0.000151
2 u_ck_late_3:A 0.000151
*RES
1 u_ck_late_2:X u_ck_late_3:A 0.003623
*END

*D_NET ck_late_3 0.000302
*CONN
*I u_ck_late_3:X O
*I u_ck_late_4:A I
*CAP
1 u_ck_late_3:X 0.000151
2 u_ck_late_4:A 0.000151
*RES
1 u_ck_late_3:X u_ck_late_4:A 0.003623
*END

*D_NET ck_late_4 0.000302
*CONN
*I u_ck_late_4:X O
*I u_ck_late_5:A I
*CAP
1 u_ck_late_4:X 0.000151
2 u_ck_late_5:A 0.000151
*RES
1 u_ck_late_4:X u_ck_late_5:A 0.003623
*END

*D_NET ck_late_5 0.000302
*CONN
*I u_ck_late_5:X O
*I u_ck_late:A I
*CAP
1 u_ck_late_5:X 0.000151
2 u_ck_late:A 0.000151
*RES
1 u_ck_late_5:X u_ck_late:A 0.003623
*END

*D_NET ck_root 0.001482
*CONN
*I u_ck_root:X O
*I u_ck_late_1:A I
*I u_ck_early_1:A I
*CAP
1 u_ck_root:X 0.000151
2 u_ck_late_1:A 0.000741
3 u_ck_early_1:A 0.000590
*RES
1 u_ck_root:X u_ck_late_1:A 0.003623
2 u_ck_late_1:A u_ck_early_1:A 0.014137
*END

*D_NET clk 0.000482
*CONN
*P clk I
*I u_ck_root:A I
*CAP
1 clk 0.000241
2 u_ck_root:A 0.000241
*RES
1 clk u_ck_root:A 0.005774
*END

*D_NET d_in 0.002680
*CONN
*P d_in I
*I mv_reg:D I
*CAP
1 d_in 0.001340
2 mv_reg:D 0.001340
*RES
1 d_in mv_reg:D 0.032122
*END

*D_NET mv_d 0.000851
*CONN
*I u_mv_buf:X O
*I cap_reg:D I
*CAP
1 u_mv_buf:X 0.000426
2 cap_reg:D 0.000426
*RES
1 u_mv_buf:X cap_reg:D 0.010206
*END

*D_NET mv_q 0.000086
*CONN
*I mv_reg:Q O
*I u_mv_buf:A I
*CAP
1 mv_reg:Q 0.000043
2 u_mv_buf:A 0.000043
*RES
1 mv_reg:Q u_mv_buf:A 0.001028
*END

*D_NET q_out 0.003406
*CONN
*I cap_reg:Q O
*P q_out O
*CAP
1 cap_reg:Q 0.001703
2 q_out 0.001703
*RES
1 cap_reg:Q q_out 0.040827
*END

*D_NET rst_n 0.005966
*CONN
*P rst_n I
*I mv_reg:RESET_B I
*I cap_reg:RESET_B I
*I a_reg:RESET_B I
*CAP
1 rst_n 0.000952
2 mv_reg:RESET_B 0.002206
3 cap_reg:RESET_B 0.000777
4 a_reg:RESET_B 0.002032
*RES
1 rst_n mv_reg:RESET_B 0.022814
2 mv_reg:RESET_B a_reg:RESET_B 0.030079
3 a_reg:RESET_B cap_reg:RESET_B 0.018625
*END

