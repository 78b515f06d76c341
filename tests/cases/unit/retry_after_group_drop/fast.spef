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

*D_NET a1_out 0.012532
*CONN
*I a1_q_reg:Q O
*P a1_out O
*CAP
1 a1_q_reg:Q 0.006266
2 a1_out 0.006266
*RES
1 a1_q_reg:Q a1_out 0.150222
*END

*D_NET a2_out 0.001894
*CONN
*I a2_q_reg:Q O
*P a2_out O
*CAP
1 a2_q_reg:Q 0.000947
2 a2_out 0.000947
*RES
1 a2_q_reg:Q a2_out 0.022706
*END

*D_NET a_in 0.001287
*CONN
*P a_in I
*I a1_q_reg:D I
*CAP
1 a_in 0.000644
2 a1_q_reg:D 0.000644
*RES
1 a_in a1_q_reg:D 0.015432
*END

*D_NET b_out 0.004301
*CONN
*I b_q_reg:Q O
*P b_out O
*CAP
1 b_q_reg:Q 0.002151
2 b_out 0.002151
*RES
1 b_q_reg:Q b_out 0.051561
*END

*D_NET c_in 0.012406
*CONN
*P c_in I
*I b_q_reg:D I
*CAP
1 c_in 0.006203
2 b_q_reg:D 0.006203
*RES
1 c_in b_q_reg:D 0.148716
*END

*D_NET clk 0.016928
*CONN
*P clk I
*I b_q_reg:CLK I
*I a2_q_reg:CLK I
*I a1_q_reg:CLK I
*CAP
1 clk 0.002670
2 b_q_reg:CLK 0.005794
3 a2_q_reg:CLK 0.001310
4 a1_q_reg:CLK 0.007153
*RES
1 clk a1_q_reg:CLK 0.064010
2 a1_q_reg:CLK b_q_reg:CLK 0.107488
3 b_q_reg:CLK a2_q_reg:CLK 0.031416
*END

*D_NET d_in 0.002834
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
1 d_in 0.000294
2 u_mask_7:A 0.000187
3 u_mask_6:A 0.000374
4 u_mask_5:A 0.000374
5 u_mask_4:A 0.000374
6 u_mask_3:A 0.000374
7 u_mask_2:A 0.000374
8 u_mask_1:A 0.000350
9 u_mask_0:A 0.000131
*RES
1 d_in u_mask_0:A 0.003142
2 d_in u_mask_1:A 0.003899
3 u_mask_1:A u_mask_2:A 0.004488
4 u_mask_2:A u_mask_3:A 0.004488
5 u_mask_3:A u_mask_4:A 0.004488
6 u_mask_4:A u_mask_5:A 0.004488
7 u_mask_5:A u_mask_6:A 0.004488
8 u_mask_6:A u_mask_7:A 0.004488
*END

*D_NET e2_in 0.003367
*CONN
*P e2_in I
*I a2_q_reg:D I
*CAP
1 e2_in 0.001683
2 a2_q_reg:D 0.001683
*RES
1 e2_in a2_q_reg:D 0.040359
*END

*D_NET en 0.002987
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
1 u_en:X 0.000183
2 u_mask_7:B 0.000187
3 u_mask_6:B 0.000374
4 u_mask_5:B 0.000374
5 u_mask_4:B 0.000374
6 u_mask_3:B 0.000374
7 u_mask_2:B 0.000374
8 u_mask_1:B 0.000374
9 u_mask_0:B 0.000370
*RES
1 u_en:X u_mask_0:B 0.004390
2 u_mask_0:B u_mask_1:B 0.004488
3 u_mask_1:B u_mask_2:B 0.004488
4 u_mask_2:B u_mask_3:B 0.004488
5 u_mask_3:B u_mask_4:B 0.004488
6 u_mask_4:B u_mask_5:B 0.004488
7 u_mask_5:B u_mask_6:B 0.004488
8 u_mask_6:B u_mask_7:B 0.004488
*END

*D_NET en_in 0.000175
*CONN
*P en_in I
*I u_en:A I
*CAP
1 en_in 0.000088
2 u_en:A 0.000088
*RES
1 en_in u_en:A 0.002104
*END

*D_NET m0_out 0.000622
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.000311
2 m0_out 0.000311
*RES
1 u_mask_0:X m0_out 0.007452
*END

*D_NET m1_out 0.000547
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.000273
2 m1_out 0.000273
*RES
1 u_mask_1:X m1_out 0.006554
*END

*D_NET m2_out 0.000472
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.000236
2 m2_out 0.000236
*RES
1 u_mask_2:X m2_out 0.005657
*END

*D_NET m3_out 0.000430
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.000215
2 m3_out 0.000215
*RES
1 u_mask_3:X m3_out 0.005152
*END

*D_NET m4_out 0.000505
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.000252
2 m4_out 0.000252
*RES
1 u_mask_4:X m4_out 0.006049
*END

*D_NET m5_out 0.000580
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.000290
2 m5_out 0.000290
*RES
1 u_mask_5:X m5_out 0.006947
*END

*D_NET m6_out 0.000654
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.000327
2 m6_out 0.000327
*RES
1 u_mask_6:X m6_out 0.007845
*END

*D_NET m7_out 0.000729
*CONN
*I u_mask_7:X O
*P m7_out O
*CAP
1 u_mask_7:X 0.000365
2 m7_out 0.000365
*RES
1 u_mask_7:X m7_out 0.008742
*END

*D_NET rst_n 0.015644
*CONN
*P rst_n I
*I b_q_reg:RESET_B I
*I a2_q_reg:RESET_B I
*I a1_q_reg:RESET_B I
*CAP
1 rst_n 0.002037
2 b_q_reg:RESET_B 0.005785
3 a2_q_reg:RESET_B 0.001310
4 a1_q_reg:RESET_B 0.006512
*RES
1 rst_n a1_q_reg:RESET_B 0.048844
2 a1_q_reg:RESET_B b_q_reg:RESET_B 0.107273
3 b_q_reg:RESET_B a2_q_reg:RESET_B 0.031416
*END

*D_NET run_in 0.000405
*CONN
*P run_in I
*I u_en:B I
*CAP
1 run_in 0.000203
2 u_en:B 0.000203
*RES
1 run_in u_en:B 0.004857
*END

*D_NET spare_lo 0.016043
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
1 u_spare_lo:L_LO 0.003107
2 spare_buf_0:A 0.004563
3 spare_and_near:B 0.004497
4 spare_and_near:A 0.000117
5 spare_and_far:B 0.000117
6 spare_and_far:A 0.000396
7 spare_and_a1:B 0.003129
8 spare_and_a1:A 0.000117
*RES
1 u_spare_lo:L_LO spare_and_far:A 0.006681
2 spare_and_far:A spare_and_far:B 0.002810
3 u_spare_lo:L_LO spare_and_a1:B 0.067816
4 spare_and_a1:B spare_and_a1:A 0.002810
5 spare_and_a1:B spare_buf_0:A 0.004394
6 spare_buf_0:A spare_and_near:B 0.104991
7 spare_and_near:B spare_and_near:A 0.002810
*END

