*SPEF "IEEE 1481-1998"
*DESIGN "fanout_room_moves"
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

*D_NET c0_in 0.008534
*CONN
*P c0_in I
*I y0_q_reg:D I
*CAP
1 c0_in 0.004267
2 y0_q_reg:D 0.004267
*RES
1 c0_in y0_q_reg:D 0.102303
*END

*D_NET c1_in 0.008367
*CONN
*P c1_in I
*I y1_q_reg:D I
*CAP
1 c1_in 0.004184
2 y1_q_reg:D 0.004184
*RES
1 c1_in y1_q_reg:D 0.100302
*END

*D_NET clk 0.012856
*CONN
*P clk I
*I y1_q_reg:CLK I
*I y0_q_reg:CLK I
*I w1_q_reg:CLK I
*I w0_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 clk 0.000728
2 y1_q_reg:CLK 0.000262
3 y0_q_reg:CLK 0.002087
4 w1_q_reg:CLK 0.002087
5 w0_q_reg:CLK 0.003613
6 en_q_reg:CLK 0.004079
*RES
1 clk en_q_reg:CLK 0.017447
2 en_q_reg:CLK w0_q_reg:CLK 0.080335
3 w0_q_reg:CLK w1_q_reg:CLK 0.006283
4 w1_q_reg:CLK y0_q_reg:CLK 0.043758
5 y0_q_reg:CLK y1_q_reg:CLK 0.006283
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

*D_NET en 0.002311
*CONN
*I u_en:X O
*I u_mask_4:B I
*I u_mask_3:B I
*I u_mask_2:B I
*I u_mask_1:B I
*I u_mask_0:B I
*CAP
1 u_en:X 0.000336
2 u_mask_4:B 0.000187
3 u_mask_3:B 0.000445
4 u_mask_2:B 0.000187
5 u_mask_1:B 0.000374
6 u_mask_0:B 0.000781
*RES
1 u_en:X u_mask_0:B 0.008055
2 u_mask_0:B u_mask_1:B 0.004488
3 u_mask_1:B u_mask_2:B 0.004488
4 u_mask_0:B u_mask_3:B 0.006180
5 u_mask_3:B u_mask_4:B 0.004488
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

*D_NET rst_n 0.012475
*CONN
*P rst_n I
*I y1_q_reg:RESET_B I
*I y0_q_reg:RESET_B I
*I w1_q_reg:RESET_B I
*I w0_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000537
2 y1_q_reg:RESET_B 0.000271
3 y0_q_reg:RESET_B 0.002087
4 w1_q_reg:RESET_B 0.002087
5 w0_q_reg:RESET_B 0.003613
6 en_q_reg:RESET_B 0.003879
*RES
1 rst_n en_q_reg:RESET_B 0.012884
2 en_q_reg:RESET_B w0_q_reg:RESET_B 0.080120
3 w0_q_reg:RESET_B w1_q_reg:RESET_B 0.006498
4 w1_q_reg:RESET_B y0_q_reg:RESET_B 0.043543
5 y0_q_reg:RESET_B y1_q_reg:RESET_B 0.006498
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

*D_NET spare_lo 0.005400
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000123
2 spare_buf_0:A 0.002236
3 spare_and_1:B 0.000117
4 spare_and_1:A 0.000347
5 spare_and_0:B 0.002353
6 spare_and_0:A 0.000224
*RES
1 u_spare_lo:L_LO spare_and_1:A 0.002950
2 spare_and_1:A spare_and_0:A 0.002553
3 spare_and_1:A spare_and_1:B 0.002810
4 spare_and_0:A spare_and_0:B 0.002810
5 spare_and_0:B spare_buf_0:A 0.053604
*END

*D_NET w0_out 0.004903
*CONN
*I w0_q_reg:Q O
*P w0_out O
*CAP
1 w0_q_reg:Q 0.002452
2 w0_out 0.002452
*RES
1 w0_q_reg:Q w0_out 0.058779
*END

*D_NET w1_out 0.005198
*CONN
*I w1_q_reg:Q O
*P w1_out O
*CAP
1 w1_q_reg:Q 0.002599
2 w1_out 0.002599
*RES
1 w1_q_reg:Q w1_out 0.062313
*END

*D_NET x0_in 0.006129
*CONN
*P x0_in I
*I w0_q_reg:D I
*CAP
1 x0_in 0.003064
2 w0_q_reg:D 0.003064
*RES
1 x0_in w0_q_reg:D 0.073468
*END

*D_NET x1_in 0.005962
*CONN
*P x1_in I
*I w1_q_reg:D I
*CAP
1 x1_in 0.002981
2 w1_q_reg:D 0.002981
*RES
1 x1_in w1_q_reg:D 0.071467
*END

*D_NET y0_out 0.001974
*CONN
*I y0_q_reg:Q O
*P y0_out O
*CAP
1 y0_q_reg:Q 0.000987
2 y0_out 0.000987
*RES
1 y0_q_reg:Q y0_out 0.023660
*END

*D_NET y1_out 0.002498
*CONN
*I y1_q_reg:Q O
*P y1_out O
*CAP
1 y1_q_reg:Q 0.001249
2 y1_out 0.001249
*RES
1 y1_q_reg:Q y1_out 0.029943
*END

