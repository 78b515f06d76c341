*SPEF "IEEE 1481-1998"
*DESIGN "fanout_freed_pin"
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

*D_NET c0_in 0.006675
*CONN
*P c0_in I
*I y0_q_reg:D I
*CAP
1 c0_in 0.003337
2 y0_q_reg:D 0.003337
*RES
1 c0_in y0_q_reg:D 0.080013
*END

*D_NET c1_in 0.005745
*CONN
*P c1_in I
*I z_q_reg:D I
*CAP
1 c1_in 0.002873
2 z_q_reg:D 0.002873
*RES
1 c1_in z_q_reg:D 0.068867
*END

*D_NET clk 0.009316
*CONN
*P clk I
*I z_q_reg:CLK I
*I y0_q_reg:CLK I
*I p_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 clk 0.000718
2 z_q_reg:CLK 0.000590
3 y0_q_reg:CLK 0.001179
4 p_q_reg:CLK 0.003351
5 en_q_reg:CLK 0.003479
*RES
1 clk en_q_reg:CLK 0.017204
2 en_q_reg:CLK p_q_reg:CLK 0.066198
3 p_q_reg:CLK y0_q_reg:CLK 0.014137
4 y0_q_reg:CLK z_q_reg:CLK 0.014137
*END

*D_NET d0_in 0.002865
*CONN
*P d0_in I
*I u_mask_0:A I
*CAP
1 d0_in 0.001432
2 u_mask_0:A 0.001432
*RES
1 d0_in u_mask_0:A 0.034343
*END

*D_NET d1_in 0.003489
*CONN
*P d1_in I
*I u_mask_1:A I
*CAP
1 d1_in 0.001744
2 u_mask_1:A 0.001744
*RES
1 d1_in u_mask_1:A 0.041823
*END

*D_NET d2_in 0.004113
*CONN
*P d2_in I
*I u_mask_2:A I
*CAP
1 d2_in 0.002056
2 u_mask_2:A 0.002056
*RES
1 d2_in u_mask_2:A 0.049303
*END

*D_NET d3_in 0.003401
*CONN
*P d3_in I
*I u_mask_3:A I
*CAP
1 d3_in 0.001700
2 u_mask_3:A 0.001700
*RES
1 d3_in u_mask_3:A 0.040766
*END

*D_NET d4_in 0.004025
*CONN
*P d4_in I
*I u_mask_4:A I
*CAP
1 d4_in 0.002012
2 u_mask_4:A 0.002012
*RES
1 d4_in u_mask_4:A 0.048246
*END

*D_NET d5_in 0.004649
*CONN
*P d5_in I
*I u_mask_5:A I
*CAP
1 d5_in 0.002324
2 u_mask_5:A 0.002324
*RES
1 d5_in u_mask_5:A 0.055726
*END

*D_NET d6_in 0.005273
*CONN
*P d6_in I
*I u_mask_6:A I
*CAP
1 d6_in 0.002636
2 u_mask_6:A 0.002636
*RES
1 d6_in u_mask_6:A 0.063206
*END

*D_NET en 0.004873
*CONN
*I u_en:X O
*I u_mask_6:B I
*I u_mask_5:B I
*I u_mask_4:B I
*I u_mask_3:B I
*I u_mask_2:B I
*I u_mask_1:B I
*I u_mask_0:B I
*I p_q_reg:D I
*CAP
1 u_en:X 0.000336
2 u_mask_6:B 0.000187
3 u_mask_5:B 0.000374
4 u_mask_4:B 0.000374
5 u_mask_3:B 0.000445
6 u_mask_2:B 0.001094
7 u_mask_1:B 0.000374
8 u_mask_0:B 0.000781
9 p_q_reg:D 0.000907
*RES
1 u_en:X u_mask_0:B 0.008055
2 u_mask_0:B u_mask_1:B 0.004488
3 u_mask_1:B u_mask_2:B 0.004488
4 u_mask_0:B u_mask_3:B 0.006180
5 u_mask_3:B u_mask_4:B 0.004488
6 u_mask_4:B u_mask_5:B 0.004488
7 u_mask_5:B u_mask_6:B 0.004488
8 u_mask_2:B p_q_reg:D 0.021739
*END

*D_NET en_in 0.000959
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.000480
2 en_q_reg:D 0.000480
*RES
1 en_in en_q_reg:D 0.011496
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

*D_NET m0_out 0.009389
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.004694
2 m0_out 0.004694
*RES
1 u_mask_0:X m0_out 0.112546
*END

*D_NET m1_out 0.008746
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.004373
2 m1_out 0.004373
*RES
1 u_mask_1:X m1_out 0.104842
*END

*D_NET m2_out 0.008793
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.004396
2 m2_out 0.004396
*RES
1 u_mask_2:X m2_out 0.105403
*END

*D_NET m3_out 0.009136
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.004568
2 m3_out 0.004568
*RES
1 u_mask_3:X m3_out 0.109517
*END

*D_NET m4_out 0.009183
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.004591
2 m4_out 0.004591
*RES
1 u_mask_4:X m4_out 0.110078
*END

*D_NET m5_out 0.009230
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.004615
2 m5_out 0.004615
*RES
1 u_mask_5:X m5_out 0.110639
*END

*D_NET m6_out 0.009277
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.004638
2 m6_out 0.004638
*RES
1 u_mask_6:X m6_out 0.111200
*END

*D_NET p_out 0.007389
*CONN
*I p_q_reg:Q O
*P p_out O
*CAP
1 p_q_reg:Q 0.003694
2 p_out 0.003694
*RES
1 p_q_reg:Q p_out 0.088568
*END

*D_NET rst_n 0.008848
*CONN
*P rst_n I
*I z_q_reg:RESET_B I
*I y0_q_reg:RESET_B I
*I p_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000492
2 z_q_reg:RESET_B 0.000590
3 y0_q_reg:RESET_B 0.001179
4 p_q_reg:RESET_B 0.003342
5 en_q_reg:RESET_B 0.003244
*RES
1 rst_n en_q_reg:RESET_B 0.011800
2 en_q_reg:RESET_B p_q_reg:RESET_B 0.065983
3 p_q_reg:RESET_B y0_q_reg:RESET_B 0.014137
4 y0_q_reg:RESET_B z_q_reg:RESET_B 0.014137
*END

*D_NET run_in 0.003514
*CONN
*P run_in I
*I u_en:B I
*CAP
1 run_in 0.001757
2 u_en:B 0.001757
*RES
1 run_in u_en:B 0.042117
*END

*D_NET spare_lo 0.004038
*CONN
*I u_spare_lo:L_LO O
*I spare_xor_0:B I
*I spare_xor_0:A I
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000649
2 spare_xor_0:B 0.000584
3 spare_xor_0:A 0.000133
4 spare_buf_0:A 0.000447
5 spare_and_1:B 0.000117
6 spare_and_1:A 0.000673
7 spare_and_0:B 0.001120
8 spare_and_0:A 0.000315
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.004745
2 spare_and_0:A spare_and_0:B 0.002810
3 spare_and_0:B spare_buf_0:A 0.010724
4 u_spare_lo:L_LO spare_xor_0:B 0.010813
5 spare_xor_0:B spare_xor_0:A 0.003179
6 spare_and_0:B spare_and_1:A 0.013319
7 spare_and_1:A spare_and_1:B 0.002810
*END

*D_NET y0_out 0.006630
*CONN
*I y0_q_reg:Q O
*P y0_out O
*CAP
1 y0_q_reg:Q 0.003315
2 y0_out 0.003315
*RES
1 y0_q_reg:Q y0_out 0.079480
*END

*D_NET z_out 0.005872
*CONN
*I z_q_reg:Q O
*P z_out O
*CAP
1 z_q_reg:Q 0.002936
2 z_out 0.002936
*RES
1 z_q_reg:Q z_out 0.070391
*END

