*SPEF "IEEE 1481-1998"
*DESIGN "frontier_copy_below_buffer"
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

*D_NET clk 0.013230
*CONN
*P clk I
*I w1_q_reg:CLK I
*I w0_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 clk 0.000728
2 w1_q_reg:CLK 0.000262
3 w0_q_reg:CLK 0.005887
4 en_q_reg:CLK 0.006353
*RES
1 clk en_q_reg:CLK 0.017447
2 en_q_reg:CLK w0_q_reg:CLK 0.134864
3 w0_q_reg:CLK w1_q_reg:CLK 0.006283
*END

*D_NET d0_in 0.003091
*CONN
*P d0_in I
*I u_mask_0:A I
*CAP
1 d0_in 0.001546
2 u_mask_0:A 0.001546
*RES
1 d0_in u_mask_0:A 0.037054
*END

*D_NET d1_in 0.003760
*CONN
*P d1_in I
*I u_mask_1:A I
*CAP
1 d1_in 0.001880
2 u_mask_1:A 0.001880
*RES
1 d1_in u_mask_1:A 0.045076
*END

*D_NET d2_in 0.004430
*CONN
*P d2_in I
*I u_mask_2:A I
*CAP
1 d2_in 0.002215
2 u_mask_2:A 0.002215
*RES
1 d2_in u_mask_2:A 0.053099
*END

*D_NET d3_in 0.003763
*CONN
*P d3_in I
*I u_mask_3:A I
*CAP
1 d3_in 0.001881
2 u_mask_3:A 0.001881
*RES
1 d3_in u_mask_3:A 0.045104
*END

*D_NET d4_in 0.004432
*CONN
*P d4_in I
*I u_mask_4:A I
*CAP
1 d4_in 0.002216
2 u_mask_4:A 0.002216
*RES
1 d4_in u_mask_4:A 0.053127
*END

*D_NET d5_in 0.005101
*CONN
*P d5_in I
*I u_mask_5:A I
*CAP
1 d5_in 0.002551
2 u_mask_5:A 0.002551
*RES
1 d5_in u_mask_5:A 0.061149
*END

*D_NET d6_in 0.005770
*CONN
*P d6_in I
*I u_mask_6:A I
*CAP
1 d6_in 0.002885
2 u_mask_6:A 0.002885
*RES
1 d6_in u_mask_6:A 0.069171
*END

*D_NET en 0.008875
*CONN
*I u_en:X O
*I u_mask_6:B I
*I u_mask_5:B I
*I u_mask_4:B I
*I u_mask_3:B I
*I u_mask_2:B I
*I u_mask_1:B I
*I u_mask_0:B I
*I u_en_b:A I
*CAP
1 u_en:X 0.000336
2 u_mask_6:B 0.003095
3 u_mask_5:B 0.000374
4 u_mask_4:B 0.000374
5 u_mask_3:B 0.000445
6 u_mask_2:B 0.000187
7 u_mask_1:B 0.000374
8 u_mask_0:B 0.000781
9 u_en_b:A 0.002908
*RES
1 u_en:X u_mask_0:B 0.008055
2 u_mask_0:B u_mask_1:B 0.004488
3 u_mask_1:B u_mask_2:B 0.004488
4 u_mask_0:B u_mask_3:B 0.006180
5 u_mask_3:B u_mask_4:B 0.004488
6 u_mask_4:B u_mask_5:B 0.004488
7 u_mask_5:B u_mask_6:B 0.004488
8 u_mask_6:B u_en_b:A 0.069714
*END

*D_NET en_b 0.001226
*CONN
*I u_en_b:X O
*I w1_q_reg:D I
*I w0_q_reg:D I
*CAP
1 u_en_b:X 0.000382
2 w1_q_reg:D 0.000231
3 w0_q_reg:D 0.000613
*RES
1 u_en_b:X w0_q_reg:D 0.009158
2 w0_q_reg:D w1_q_reg:D 0.005535
*END

*D_NET en_in 0.001095
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.000547
2 en_q_reg:D 0.000547
*RES
1 en_in en_q_reg:D 0.013123
*END

*D_NET en_q 0.000668
*CONN
*I en_q_reg:Q O
*I u_en:A I
*CAP
1 en_q_reg:Q 0.000334
2 u_en:A 0.000334
*RES
1 en_q_reg:Q u_en:A 0.008008
*END

*D_NET m0_out 0.009515
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.004758
2 m0_out 0.004758
*RES
1 u_mask_0:X m0_out 0.114061
*END

*D_NET m1_out 0.008846
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.004423
2 m1_out 0.004423
*RES
1 u_mask_1:X m1_out 0.106038
*END

*D_NET m2_out 0.008414
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.004207
2 m2_out 0.004207
*RES
1 u_mask_2:X m2_out 0.100858
*END

*D_NET m3_out 0.009458
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.004729
2 m3_out 0.004729
*RES
1 u_mask_3:X m3_out 0.113369
*END

*D_NET m4_out 0.008788
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.004394
2 m4_out 0.004394
*RES
1 u_mask_4:X m4_out 0.105346
*END

*D_NET m5_out 0.008472
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.004236
2 m5_out 0.004236
*RES
1 u_mask_5:X m5_out 0.101550
*END

*D_NET m6_out 0.008392
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.004196
2 m6_out 0.004196
*RES
1 u_mask_6:X m6_out 0.100597
*END

*D_NET rst_n 0.012850
*CONN
*P rst_n I
*I w1_q_reg:RESET_B I
*I w0_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000537
2 w1_q_reg:RESET_B 0.000271
3 w0_q_reg:RESET_B 0.005887
4 en_q_reg:RESET_B 0.006154
*RES
1 rst_n en_q_reg:RESET_B 0.012884
2 en_q_reg:RESET_B w0_q_reg:RESET_B 0.134649
3 w0_q_reg:RESET_B w1_q_reg:RESET_B 0.006498
*END

*D_NET run_in 0.003694
*CONN
*P run_in I
*I u_en:B I
*CAP
1 run_in 0.001847
2 u_en:B 0.001847
*RES
1 run_in u_en:B 0.044286
*END

*D_NET spare_lo 0.000480
*CONN
*I u_spare_lo:L_LO O
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000123
2 spare_and_0:B 0.000117
3 spare_and_0:A 0.000240
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.002950
2 spare_and_0:A spare_and_0:B 0.002810
*END

*D_NET w0_out 0.001534
*CONN
*I w0_q_reg:Q O
*P w0_out O
*CAP
1 w0_q_reg:Q 0.000767
2 w0_out 0.000767
*RES
1 w0_q_reg:Q w0_out 0.018387
*END

*D_NET w1_out 0.001829
*CONN
*I w1_q_reg:Q O
*P w1_out O
*CAP
1 w1_q_reg:Q 0.000914
2 w1_out 0.000914
*RES
1 w1_q_reg:Q w1_out 0.021921
*END

