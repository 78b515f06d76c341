*SPEF "IEEE 1481-1998"
*DESIGN "joint_set_reason"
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

*D_NET a_in 0.000632
*CONN
*P a_in I
*I u_ab:A I
*CAP
1 a_in 0.000316
2 u_ab:A 0.000316
*RES
1 a_in u_ab:A 0.007573
*END

*D_NET ab 0.003372
*CONN
*I u_ab:X O
*I u_s:A I
*I u_p:A I
*CAP
1 u_ab:X 0.000404
2 u_s:A 0.001283
3 u_p:A 0.001686
*RES
1 u_ab:X u_p:A 0.009677
2 u_p:A u_s:A 0.030747
*END

*D_NET b_in 0.000784
*CONN
*P b_in I
*I u_ab:B I
*CAP
1 b_in 0.000392
2 u_ab:B 0.000392
*RES
1 b_in u_ab:B 0.009401
*END

*D_NET c_in 0.001219
*CONN
*P c_in I
*I u_cd:A I
*CAP
1 c_in 0.000610
2 u_cd:A 0.000610
*RES
1 c_in u_cd:A 0.014614
*END

*D_NET cd 0.000589
*CONN
*I u_cd:X O
*I u_q:A I
*CAP
1 u_cd:X 0.000294
2 u_q:A 0.000294
*RES
1 u_cd:X u_q:A 0.007059
*END

*D_NET clk 0.003225
*CONN
*P clk I
*I s_q_reg:CLK I
*I r_q_reg:CLK I
*CAP
1 clk 0.000728
2 s_q_reg:CLK 0.000885
3 r_q_reg:CLK 0.001612
*RES
1 clk r_q_reg:CLK 0.017447
2 r_q_reg:CLK s_q_reg:CLK 0.021206
*END

*D_NET d_in 0.001748
*CONN
*P d_in I
*I u_cd:B I
*CAP
1 d_in 0.000874
2 u_cd:B 0.000874
*RES
1 d_in u_cd:B 0.020958
*END

*D_NET e 0.003055
*CONN
*I u_e:X O
*I u_e_7:A I
*I u_e_6:A I
*I u_e_5:A I
*I u_e_4:A I
*I u_e_3:A I
*I u_e_2:A I
*I u_e_1:A I
*I u_e_0:A I
*CAP
1 u_e:X 0.000217
2 u_e_7:A 0.000187
3 u_e_6:A 0.000374
4 u_e_5:A 0.000374
5 u_e_4:A 0.000374
6 u_e_3:A 0.000374
7 u_e_2:A 0.000374
8 u_e_1:A 0.000374
9 u_e_0:A 0.000404
*RES
1 u_e:X u_e_0:A 0.005208
2 u_e_0:A u_e_1:A 0.004488
3 u_e_1:A u_e_2:A 0.004488
4 u_e_2:A u_e_3:A 0.004488
5 u_e_3:A u_e_4:A 0.004488
6 u_e_4:A u_e_5:A 0.004488
7 u_e_5:A u_e_6:A 0.004488
8 u_e_6:A u_e_7:A 0.004488
*END

*D_NET e1_in 0.001378
*CONN
*P e1_in I
*I u_e:A I
*CAP
1 e1_in 0.000689
2 u_e:A 0.000689
*RES
1 e1_in u_e:A 0.016521
*END

*D_NET e2_in 0.001893
*CONN
*P e2_in I
*I u_e:B I
*CAP
1 e2_in 0.000946
2 u_e:B 0.000946
*RES
1 e2_in u_e:B 0.022688
*END

*D_NET e_out[0] 0.005316
*CONN
*I u_e_0:X O
*P e_out[0] O
*CAP
1 u_e_0:X 0.002658
2 e_out[0] 0.002658
*RES
1 u_e_0:X e_out[0] 0.063720
*END

*D_NET e_out[1] 0.004646
*CONN
*I u_e_1:X O
*P e_out[1] O
*CAP
1 u_e_1:X 0.002323
2 e_out[1] 0.002323
*RES
1 u_e_1:X e_out[1] 0.055698
*END

*D_NET e_out[2] 0.003977
*CONN
*I u_e_2:X O
*P e_out[2] O
*CAP
1 u_e_2:X 0.001989
2 e_out[2] 0.001989
*RES
1 u_e_2:X e_out[2] 0.047676
*END

*D_NET e_out[3] 0.003308
*CONN
*I u_e_3:X O
*P e_out[3] O
*CAP
1 u_e_3:X 0.001654
2 e_out[3] 0.001654
*RES
1 u_e_3:X e_out[3] 0.039653
*END

*D_NET e_out[4] 0.002639
*CONN
*I u_e_4:X O
*P e_out[4] O
*CAP
1 u_e_4:X 0.001319
2 e_out[4] 0.001319
*RES
1 u_e_4:X e_out[4] 0.031631
*END

*D_NET e_out[5] 0.001969
*CONN
*I u_e_5:X O
*P e_out[5] O
*CAP
1 u_e_5:X 0.000985
2 e_out[5] 0.000985
*RES
1 u_e_5:X e_out[5] 0.023609
*END

*D_NET e_out[6] 0.001300
*CONN
*I u_e_6:X O
*P e_out[6] O
*CAP
1 u_e_6:X 0.000650
2 e_out[6] 0.000650
*RES
1 u_e_6:X e_out[6] 0.015586
*END

*D_NET e_out[7] 0.000984
*CONN
*I u_e_7:X O
*P e_out[7] O
*CAP
1 u_e_7:X 0.000492
2 e_out[7] 0.000492
*RES
1 u_e_7:X e_out[7] 0.011790
*END

*D_NET g_in 0.004167
*CONN
*P g_in I
*I u_s:B I
*CAP
1 g_in 0.002083
2 u_s:B 0.002083
*RES
1 g_in u_s:B 0.049948
*END

*D_NET h_in 0.001824
*CONN
*P h_in I
*I u_hi:A I
*CAP
1 h_in 0.000912
2 u_hi:A 0.000912
*RES
1 h_in u_hi:A 0.021860
*END

*D_NET hi 0.000867
*CONN
*I u_hi:X O
*I u_y:A I
*CAP
1 u_hi:X 0.000434
2 u_y:A 0.000434
*RES
1 u_hi:X u_y:A 0.010397
*END

*D_NET i_in 0.002384
*CONN
*P i_in I
*I u_hi:B I
*CAP
1 i_in 0.001192
2 u_hi:B 0.001192
*RES
1 i_in u_hi:B 0.028574
*END

*D_NET j_in 0.003309
*CONN
*P j_in I
*I u_jk:A I
*CAP
1 j_in 0.001654
2 u_jk:A 0.001654
*RES
1 j_in u_jk:A 0.039663
*END

*D_NET jk 0.000249
*CONN
*I u_jk:X O
*I u_y:B I
*CAP
1 u_jk:X 0.000124
2 u_y:B 0.000124
*RES
1 u_jk:X u_y:B 0.002983
*END

*D_NET k_in 0.004437
*CONN
*P k_in I
*I u_q:B I
*I u_jk:B I
*CAP
1 k_in 0.001768
2 u_q:B 0.000451
3 u_jk:B 0.002219
*RES
1 k_in u_jk:B 0.042379
2 u_jk:B u_q:B 0.010809
*END

*D_NET m_in 0.010544
*CONN
*P m_in I
*I u_p:B I
*I u_e_7:B I
*I u_e_6:B I
*I u_e_5:B I
*I u_e_4:B I
*I u_e_3:B I
*I u_e_2:B I
*I u_e_1:B I
*I u_e_0:B I
*CAP
1 m_in 0.001762
2 u_p:B 0.003961
3 u_e_7:B 0.000187
4 u_e_6:B 0.000374
5 u_e_5:B 0.000374
6 u_e_4:B 0.000374
7 u_e_3:B 0.000374
8 u_e_2:B 0.000374
9 u_e_1:B 0.000374
10 u_e_0:B 0.002387
*RES
1 m_in u_p:B 0.042243
2 u_p:B u_e_0:B 0.052729
3 u_e_0:B u_e_1:B 0.004488
4 u_e_1:B u_e_2:B 0.004488
5 u_e_2:B u_e_3:B 0.004488
6 u_e_3:B u_e_4:B 0.004488
7 u_e_4:B u_e_5:B 0.004488
8 u_e_5:B u_e_6:B 0.004488
9 u_e_6:B u_e_7:B 0.004488
*END

*D_NET p 0.001302
*CONN
*I u_p:Y O
*I u_x:A I
*CAP
1 u_p:Y 0.000651
2 u_x:A 0.000651
*RES
1 u_p:Y u_x:A 0.015610
*END

*D_NET q 0.001608
*CONN
*I u_q:Y O
*I u_x:B I
*CAP
1 u_q:Y 0.000804
2 u_x:B 0.000804
*RES
1 u_q:Y u_x:B 0.019275
*END

*D_NET r_d 0.002678
*CONN
*I u_r:X O
*I r_q_reg:D I
*CAP
1 u_r:X 0.001339
2 r_q_reg:D 0.001339
*RES
1 u_r:X r_q_reg:D 0.032103
*END

*D_NET r_out 0.005278
*CONN
*I r_q_reg:Q O
*P r_out O
*CAP
1 r_q_reg:Q 0.002639
2 r_out 0.002639
*RES
1 r_q_reg:Q r_out 0.063267
*END

*D_NET rst_n 0.002844
*CONN
*P rst_n I
*I s_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*CAP
1 rst_n 0.000537
2 s_q_reg:RESET_B 0.000885
3 r_q_reg:RESET_B 0.001422
*RES
1 rst_n r_q_reg:RESET_B 0.012884
2 r_q_reg:RESET_B s_q_reg:RESET_B 0.021206
*END

*D_NET s_d 0.002695
*CONN
*I u_s:X O
*I s_q_reg:D I
*CAP
1 u_s:X 0.001348
2 s_q_reg:D 0.001348
*RES
1 u_s:X s_q_reg:D 0.032309
*END

*D_NET s_out 0.006752
*CONN
*I s_q_reg:Q O
*P s_out O
*CAP
1 s_q_reg:Q 0.003376
2 s_out 0.003376
*RES
1 s_q_reg:Q s_out 0.080938
*END

*D_NET spare_lo 0.001456
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000123
2 spare_buf_0:A 0.000183
3 spare_and_1:B 0.000300
4 spare_and_1:A 0.000304
5 spare_and_0:B 0.000117
6 spare_and_0:A 0.000427
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.002950
2 spare_and_0:A spare_and_0:B 0.002810
3 spare_and_0:A spare_and_1:A 0.004488
4 spare_and_1:A spare_and_1:B 0.002810
5 spare_and_1:B spare_buf_0:A 0.004394
*END

*D_NET x 0.003244
*CONN
*I u_x:X O
*I u_r:A I
*CAP
1 u_x:X 0.001622
2 u_r:A 0.001622
*RES
1 u_x:X u_r:A 0.038891
*END

*D_NET y 0.001578
*CONN
*I u_y:X O
*I u_r:B I
*CAP
1 u_y:X 0.000789
2 u_r:B 0.000789
*RES
1 u_y:X u_r:B 0.018920
*END

