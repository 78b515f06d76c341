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

*D_NET clk 0.016114
*CONN
*P clk I
*I w1_q_reg:CLK I
*I w0_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 clk 0.000886
2 w1_q_reg:CLK 0.000319
3 w0_q_reg:CLK 0.007171
4 en_q_reg:CLK 0.007738
*RES
1 clk en_q_reg:CLK 0.021272
2 en_q_reg:CLK w0_q_reg:CLK 0.164434
3 w0_q_reg:CLK w1_q_reg:CLK 0.007661
*END

*D_NET d0_in 0.003765
*CONN
*P d0_in I
*I u_mask_0:A I
*CAP
1 d0_in 0.001882
2 u_mask_0:A 0.001882
*RES
1 d0_in u_mask_0:A 0.045178
*END

*D_NET d1_in 0.004580
*CONN
*P d1_in I
*I u_mask_1:A I
*CAP
1 d1_in 0.002290
2 u_mask_1:A 0.002290
*RES
1 d1_in u_mask_1:A 0.054959
*END

*D_NET d2_in 0.005395
*CONN
*P d2_in I
*I u_mask_2:A I
*CAP
1 d2_in 0.002698
2 u_mask_2:A 0.002698
*RES
1 d2_in u_mask_2:A 0.064741
*END

*D_NET d3_in 0.004583
*CONN
*P d3_in I
*I u_mask_3:A I
*CAP
1 d3_in 0.002291
2 u_mask_3:A 0.002291
*RES
1 d3_in u_mask_3:A 0.054994
*END

*D_NET d4_in 0.005398
*CONN
*P d4_in I
*I u_mask_4:A I
*CAP
1 d4_in 0.002699
2 u_mask_4:A 0.002699
*RES
1 d4_in u_mask_4:A 0.064775
*END

*D_NET d5_in 0.006213
*CONN
*P d5_in I
*I u_mask_5:A I
*CAP
1 d5_in 0.003106
2 u_mask_5:A 0.003106
*RES
1 d5_in u_mask_5:A 0.074556
*END

*D_NET d6_in 0.007028
*CONN
*P d6_in I
*I u_mask_6:A I
*CAP
1 d6_in 0.003514
2 u_mask_6:A 0.003514
*RES
1 d6_in u_mask_6:A 0.084337
*END

*D_NET en 0.010810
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
1 u_en:X 0.000409
2 u_mask_6:B 0.003770
3 u_mask_5:B 0.000456
4 u_mask_4:B 0.000456
5 u_mask_3:B 0.000542
6 u_mask_2:B 0.000228
7 u_mask_1:B 0.000456
8 u_mask_0:B 0.000951
9 u_en_b:A 0.003542
*RES
1 u_en:X u_mask_0:B 0.009821
2 u_mask_0:B u_mask_1:B 0.005472
3 u_mask_1:B u_mask_2:B 0.005472
4 u_mask_0:B u_mask_3:B 0.007535
5 u_mask_3:B u_mask_4:B 0.005472
6 u_mask_4:B u_mask_5:B 0.005472
7 u_mask_5:B u_mask_6:B 0.005472
8 u_mask_6:B u_en_b:A 0.084998
*END

*D_NET en_b 0.001493
*CONN
*I u_en_b:X O
*I w1_q_reg:D I
*I w0_q_reg:D I
*CAP
1 u_en_b:X 0.000465
2 w1_q_reg:D 0.000281
3 w0_q_reg:D 0.000746
*RES
1 u_en_b:X w0_q_reg:D 0.011166
2 w0_q_reg:D w1_q_reg:D 0.006749
*END

*D_NET en_in 0.001333
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.000667
2 en_q_reg:D 0.000667
*RES
1 en_in en_q_reg:D 0.016000
*END

*D_NET en_q 0.000814
*CONN
*I en_q_reg:Q O
*I u_en:A I
*CAP
1 en_q_reg:Q 0.000407
2 u_en:A 0.000407
*RES
1 en_q_reg:Q u_en:A 0.009764
*END

*D_NET m0_out 0.011589
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.005795
2 m0_out 0.005795
*RES
1 u_mask_0:X m0_out 0.139069
*END

*D_NET m1_out 0.010774
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.005387
2 m1_out 0.005387
*RES
1 u_mask_1:X m1_out 0.129287
*END

*D_NET m2_out 0.010248
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.005124
2 m2_out 0.005124
*RES
1 u_mask_2:X m2_out 0.122972
*END

*D_NET m3_out 0.011519
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.005759
2 m3_out 0.005759
*RES
1 u_mask_3:X m3_out 0.138225
*END

*D_NET m4_out 0.010704
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.005352
2 m4_out 0.005352
*RES
1 u_mask_4:X m4_out 0.128444
*END

*D_NET m5_out 0.010318
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.005159
2 m5_out 0.005159
*RES
1 u_mask_5:X m5_out 0.123815
*END

*D_NET m6_out 0.010221
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.005111
2 m6_out 0.005111
*RES
1 u_mask_6:X m6_out 0.122653
*END

*D_NET rst_n 0.015650
*CONN
*P rst_n I
*I w1_q_reg:RESET_B I
*I w0_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000655
2 w1_q_reg:RESET_B 0.000330
3 w0_q_reg:RESET_B 0.007171
4 en_q_reg:RESET_B 0.007495
*RES
1 rst_n en_q_reg:RESET_B 0.015709
2 en_q_reg:RESET_B w0_q_reg:RESET_B 0.164171
3 w0_q_reg:RESET_B w1_q_reg:RESET_B 0.007923
*END

*D_NET run_in 0.004500
*CONN
*P run_in I
*I u_en:B I
*CAP
1 run_in 0.002250
2 u_en:B 0.002250
*RES
1 run_in u_en:B 0.053996
*END

*D_NET spare_lo 0.000585
*CONN
*I u_spare_lo:L_LO O
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_and_0:B 0.000143
3 spare_and_0:A 0.000293
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003597
2 spare_and_0:A spare_and_0:B 0.003426
*END

*D_NET w0_out 0.001868
*CONN
*I w0_q_reg:Q O
*P w0_out O
*CAP
1 w0_q_reg:Q 0.000934
2 w0_out 0.000934
*RES
1 w0_q_reg:Q w0_out 0.022418
*END

*D_NET w1_out 0.002227
*CONN
*I w1_q_reg:Q O
*P w1_out O
*CAP
1 w1_q_reg:Q 0.001114
2 w1_out 0.001114
*RES
1 w1_q_reg:Q w1_out 0.026727
*END

