*SPEF "IEEE 1481-1998"
*DESIGN "retry_after_group_drop"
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

*D_NET a1_out 0.015263
*CONN
*I a1_q_reg:Q O
*P a1_out O
*CAP
1 a1_q_reg:Q 0.007632
2 a1_out 0.007632
*RES
1 a1_q_reg:Q a1_out 0.183158
*END

*D_NET a2_out 0.002307
*CONN
*I a2_q_reg:Q O
*P a2_out O
*CAP
1 a2_q_reg:Q 0.001154
2 a2_out 0.001154
*RES
1 a2_q_reg:Q a2_out 0.027685
*END

*D_NET a_in 0.001568
*CONN
*P a_in I
*I a1_q_reg:D I
*CAP
1 a_in 0.000784
2 a1_q_reg:D 0.000784
*RES
1 a_in a1_q_reg:D 0.018816
*END

*D_NET b_out 0.005239
*CONN
*I b_q_reg:Q O
*P b_out O
*CAP
1 b_q_reg:Q 0.002619
2 b_out 0.002619
*RES
1 b_q_reg:Q b_out 0.062865
*END

*D_NET c_in 0.015110
*CONN
*P c_in I
*I b_q_reg:D I
*CAP
1 c_in 0.007555
2 b_q_reg:D 0.007555
*RES
1 c_in b_q_reg:D 0.181323
*END

*D_NET clk 0.020617
*CONN
*P clk I
*I b_q_reg:CLK I
*I a2_q_reg:CLK I
*I a1_q_reg:CLK I
*CAP
1 clk 0.003252
2 b_q_reg:CLK 0.007057
3 a2_q_reg:CLK 0.001596
4 a1_q_reg:CLK 0.008712
*RES
1 clk a1_q_reg:CLK 0.078044
2 a1_q_reg:CLK b_q_reg:CLK 0.131054
3 b_q_reg:CLK a2_q_reg:CLK 0.038304
*END

*D_NET d_in 0.003451
*CONN
*P d_in I
*I u_mask_7:A I
*I u_mask_6:A I
*I u_mask_5:A I
*I u_mask_4:A I
*I u_mask_3:A I
*I u_mask_2:A I
*I u_mask_1:A I
*I u_mask_0:A I
*CAP
1 d_in 0.000358
2 u_mask_7:A 0.000228
3 u_mask_6:A 0.000456
4 u_mask_5:A 0.000456
5 u_mask_4:A 0.000456
6 u_mask_3:A 0.000456
7 u_mask_2:A 0.000456
8 u_mask_1:A 0.000426
9 u_mask_0:A 0.000160
*RES
1 d_in u_mask_0:A 0.003830
2 d_in u_mask_1:A 0.004754
3 u_mask_1:A u_mask_2:A 0.005472
4 u_mask_2:A u_mask_3:A 0.005472
5 u_mask_3:A u_mask_4:A 0.005472
6 u_mask_4:A u_mask_5:A 0.005472
7 u_mask_5:A u_mask_6:A 0.005472
8 u_mask_6:A u_mask_7:A 0.005472
*END

*D_NET e2_in 0.004101
*CONN
*P e2_in I
*I a2_q_reg:D I
*CAP
1 e2_in 0.002050
2 a2_q_reg:D 0.002050
*RES
1 e2_in a2_q_reg:D 0.049208
*END

*D_NET en 0.003638
*CONN
*I u_en:X O
*I u_mask_7:B I
*I u_mask_6:B I
*I u_mask_5:B I
*I u_mask_4:B I
*I u_mask_3:B I
*I u_mask_2:B I
*I u_mask_1:B I
*I u_mask_0:B I
*CAP
1 u_en:X 0.000223
2 u_mask_7:B 0.000228
3 u_mask_6:B 0.000456
4 u_mask_5:B 0.000456
5 u_mask_4:B 0.000456
6 u_mask_3:B 0.000456
7 u_mask_2:B 0.000456
8 u_mask_1:B 0.000456
9 u_mask_0:B 0.000451
*RES
1 u_en:X u_mask_0:B 0.005352
2 u_mask_0:B u_mask_1:B 0.005472
3 u_mask_1:B u_mask_2:B 0.005472
4 u_mask_2:B u_mask_3:B 0.005472
5 u_mask_3:B u_mask_4:B 0.005472
6 u_mask_4:B u_mask_5:B 0.005472
7 u_mask_5:B u_mask_6:B 0.005472
8 u_mask_6:B u_mask_7:B 0.005472
*END

*D_NET en_in 0.000214
*CONN
*P en_in I
*I u_en:A I
*CAP
1 en_in 0.000107
2 u_en:A 0.000107
*RES
1 en_in u_en:A 0.002565
*END

*D_NET m0_out 0.000757
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.000379
2 m0_out 0.000379
*RES
1 u_mask_0:X m0_out 0.009086
*END

*D_NET m1_out 0.000666
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.000333
2 m1_out 0.000333
*RES
1 u_mask_1:X m1_out 0.007991
*END

*D_NET m2_out 0.000575
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.000287
2 m2_out 0.000287
*RES
1 u_mask_2:X m2_out 0.006897
*END

*D_NET m3_out 0.000523
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.000262
2 m3_out 0.000262
*RES
1 u_mask_3:X m3_out 0.006281
*END

*D_NET m4_out 0.000615
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.000307
2 m4_out 0.000307
*RES
1 u_mask_4:X m4_out 0.007376
*END

*D_NET m5_out 0.000706
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.000353
2 m5_out 0.000353
*RES
1 u_mask_5:X m5_out 0.008470
*END

*D_NET m6_out 0.000797
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.000399
2 m6_out 0.000399
*RES
1 u_mask_6:X m6_out 0.009565
*END

*D_NET m7_out 0.000888
*CONN
*I u_mask_7:X O
*P m7_out O
*CAP
1 u_mask_7:X 0.000444
2 m7_out 0.000444
*RES
1 u_mask_7:X m7_out 0.010659
*END

*D_NET rst_n 0.019054
*CONN
*P rst_n I
*I b_q_reg:RESET_B I
*I a2_q_reg:RESET_B I
*I a1_q_reg:RESET_B I
*CAP
1 rst_n 0.002481
2 b_q_reg:RESET_B 0.007046
3 a2_q_reg:RESET_B 0.001596
4 a1_q_reg:RESET_B 0.007931
*RES
1 rst_n a1_q_reg:RESET_B 0.059554
2 a1_q_reg:RESET_B b_q_reg:RESET_B 0.130792
3 b_q_reg:RESET_B a2_q_reg:RESET_B 0.038304
*END

*D_NET run_in 0.000494
*CONN
*P run_in I
*I u_en:B I
*CAP
1 run_in 0.000247
2 u_en:B 0.000247
*RES
1 run_in u_en:B 0.005922
*END

*D_NET spare_lo 0.019540
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*I spare_and_near:B I
*I spare_and_near:A I
*I spare_and_far:B I
*I spare_and_far:A I
*I spare_and_a1:B I
*I spare_and_a1:A I
*CAP
1 u_spare_lo:L_LO 0.003785
2 spare_buf_0:A 0.005557
3 spare_and_near:B 0.005477
4 spare_and_near:A 0.000143
5 spare_and_far:B 0.000143
6 spare_and_far:A 0.000482
7 spare_and_a1:B 0.003811
8 spare_and_a1:A 0.000143
*RES
1 u_spare_lo:L_LO spare_and_far:A 0.008145
2 spare_and_far:A spare_and_far:B 0.003426
3 u_spare_lo:L_LO spare_and_a1:B 0.082684
4 spare_and_a1:B spare_and_a1:A 0.003426
5 spare_and_a1:B spare_buf_0:A 0.005358
6 spare_buf_0:A spare_and_near:B 0.128011
7 spare_and_near:B spare_and_near:A 0.003426
*END

