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

*D_NET a_in 0.000770
*CONN
*P a_in I
*I u_ab:A I
*CAP
1 a_in 0.000385
2 u_ab:A 0.000385
*RES
1 a_in u_ab:A 0.009234
*END

*D_NET ab 0.004107
*CONN
*I u_ab:X O
*I u_s:A I
*I u_p:A I
*CAP
1 u_ab:X 0.000492
2 u_s:A 0.001562
3 u_p:A 0.002054
*RES
1 u_ab:X u_p:A 0.011799
2 u_p:A u_s:A 0.037489
*END

*D_NET b_in 0.000955
*CONN
*P b_in I
*I u_ab:B I
*CAP
1 b_in 0.000478
2 u_ab:B 0.000478
*RES
1 b_in u_ab:B 0.011463
*END

*D_NET c_in 0.001485
*CONN
*P c_in I
*I u_cd:A I
*CAP
1 c_in 0.000742
2 u_cd:A 0.000742
*RES
1 c_in u_cd:A 0.017818
*END

*D_NET cd 0.000717
*CONN
*I u_cd:X O
*I u_q:A I
*CAP
1 u_cd:X 0.000359
2 u_q:A 0.000359
*RES
1 u_cd:X u_q:A 0.008607
*END

*D_NET clk 0.003927
*CONN
*P clk I
*I s_q_reg:CLK I
*I r_q_reg:CLK I
*CAP
1 clk 0.000886
2 s_q_reg:CLK 0.001077
3 r_q_reg:CLK 0.001964
*RES
1 clk r_q_reg:CLK 0.021272
2 r_q_reg:CLK s_q_reg:CLK 0.025855
*END

*D_NET d_in 0.002129
*CONN
*P d_in I
*I u_cd:B I
*CAP
1 d_in 0.001065
2 u_cd:B 0.001065
*RES
1 d_in u_cd:B 0.025553
*END

*D_NET e 0.003721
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
1 u_e:X 0.000265
2 u_e_7:A 0.000228
3 u_e_6:A 0.000456
4 u_e_5:A 0.000456
5 u_e_4:A 0.000456
6 u_e_3:A 0.000456
7 u_e_2:A 0.000456
8 u_e_1:A 0.000456
9 u_e_0:A 0.000493
*RES
1 u_e:X u_e_0:A 0.006350
2 u_e_0:A u_e_1:A 0.005472
3 u_e_1:A u_e_2:A 0.005472
4 u_e_2:A u_e_3:A 0.005472
5 u_e_3:A u_e_4:A 0.005472
6 u_e_4:A u_e_5:A 0.005472
7 u_e_5:A u_e_6:A 0.005472
8 u_e_6:A u_e_7:A 0.005472
*END

*D_NET e1_in 0.001679
*CONN
*P e1_in I
*I u_e:A I
*CAP
1 e1_in 0.000839
2 u_e:A 0.000839
*RES
1 e1_in u_e:A 0.020144
*END

*D_NET e2_in 0.002305
*CONN
*P e2_in I
*I u_e:B I
*CAP
1 e2_in 0.001153
2 u_e:B 0.001153
*RES
1 e2_in u_e:B 0.027662
*END

*D_NET e_out[0] 0.006474
*CONN
*I u_e_0:X O
*P e_out[0] O
*CAP
1 u_e_0:X 0.003237
2 e_out[0] 0.003237
*RES
1 u_e_0:X e_out[0] 0.077691
*END

*D_NET e_out[1] 0.005659
*CONN
*I u_e_1:X O
*P e_out[1] O
*CAP
1 u_e_1:X 0.002830
2 e_out[1] 0.002830
*RES
1 u_e_1:X e_out[1] 0.067910
*END

*D_NET e_out[2] 0.004844
*CONN
*I u_e_2:X O
*P e_out[2] O
*CAP
1 u_e_2:X 0.002422
2 e_out[2] 0.002422
*RES
1 u_e_2:X e_out[2] 0.058129
*END

*D_NET e_out[3] 0.004029
*CONN
*I u_e_3:X O
*P e_out[3] O
*CAP
1 u_e_3:X 0.002014
2 e_out[3] 0.002014
*RES
1 u_e_3:X e_out[3] 0.048347
*END

*D_NET e_out[4] 0.003214
*CONN
*I u_e_4:X O
*P e_out[4] O
*CAP
1 u_e_4:X 0.001607
2 e_out[4] 0.001607
*RES
1 u_e_4:X e_out[4] 0.038566
*END

*D_NET e_out[5] 0.002399
*CONN
*I u_e_5:X O
*P e_out[5] O
*CAP
1 u_e_5:X 0.001199
2 e_out[5] 0.001199
*RES
1 u_e_5:X e_out[5] 0.028785
*END

*D_NET e_out[6] 0.001584
*CONN
*I u_e_6:X O
*P e_out[6] O
*CAP
1 u_e_6:X 0.000792
2 e_out[6] 0.000792
*RES
1 u_e_6:X e_out[6] 0.019004
*END

*D_NET e_out[7] 0.001198
*CONN
*I u_e_7:X O
*P e_out[7] O
*CAP
1 u_e_7:X 0.000599
2 e_out[7] 0.000599
*RES
1 u_e_7:X e_out[7] 0.014375
*END

*D_NET g_in 0.005075
*CONN
*P g_in I
*I u_s:B I
*CAP
1 g_in 0.002537
2 u_s:B 0.002537
*RES
1 g_in u_s:B 0.060899
*END

*D_NET h_in 0.002221
*CONN
*P h_in I
*I u_hi:A I
*CAP
1 h_in 0.001111
2 u_hi:A 0.001111
*RES
1 h_in u_hi:A 0.026653
*END

*D_NET hi 0.001056
*CONN
*I u_hi:X O
*I u_y:A I
*CAP
1 u_hi:X 0.000528
2 u_y:A 0.000528
*RES
1 u_hi:X u_y:A 0.012677
*END

*D_NET i_in 0.002903
*CONN
*P i_in I
*I u_hi:B I
*CAP
1 i_in 0.001452
2 u_hi:B 0.001452
*RES
1 i_in u_hi:B 0.034838
*END

*D_NET j_in 0.004030
*CONN
*P j_in I
*I u_jk:A I
*CAP
1 j_in 0.002015
2 u_jk:A 0.002015
*RES
1 j_in u_jk:A 0.048359
*END

*D_NET jk 0.000303
*CONN
*I u_jk:X O
*I u_y:B I
*CAP
1 u_jk:X 0.000152
2 u_y:B 0.000152
*RES
1 u_jk:X u_y:B 0.003637
*END

*D_NET k_in 0.005404
*CONN
*P k_in I
*I u_q:B I
*I u_jk:B I
*CAP
1 k_in 0.002153
2 u_q:B 0.000549
3 u_jk:B 0.002702
*RES
1 k_in u_jk:B 0.051670
2 u_jk:B u_q:B 0.013178
*END

*D_NET m_in 0.012842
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
1 m_in 0.002146
2 u_p:B 0.004825
3 u_e_7:B 0.000228
4 u_e_6:B 0.000456
5 u_e_5:B 0.000456
6 u_e_4:B 0.000456
7 u_e_3:B 0.000456
8 u_e_2:B 0.000456
9 u_e_1:B 0.000456
10 u_e_0:B 0.002907
*RES
1 m_in u_p:B 0.051505
2 u_p:B u_e_0:B 0.064290
3 u_e_0:B u_e_1:B 0.005472
4 u_e_1:B u_e_2:B 0.005472
5 u_e_2:B u_e_3:B 0.005472
6 u_e_3:B u_e_4:B 0.005472
7 u_e_4:B u_e_5:B 0.005472
8 u_e_5:B u_e_6:B 0.005472
9 u_e_6:B u_e_7:B 0.005472
*END

*D_NET p 0.001586
*CONN
*I u_p:Y O
*I u_x:A I
*CAP
1 u_p:Y 0.000793
2 u_x:A 0.000793
*RES
1 u_p:Y u_x:A 0.019032
*END

*D_NET q 0.001958
*CONN
*I u_q:Y O
*I u_x:B I
*CAP
1 u_q:Y 0.000979
2 u_x:B 0.000979
*RES
1 u_q:Y u_x:B 0.023501
*END

*D_NET r_d 0.003262
*CONN
*I u_r:X O
*I r_q_reg:D I
*CAP
1 u_r:X 0.001631
2 r_q_reg:D 0.001631
*RES
1 u_r:X r_q_reg:D 0.039142
*END

*D_NET r_out 0.006428
*CONN
*I r_q_reg:Q O
*P r_out O
*CAP
1 r_q_reg:Q 0.003214
2 r_out 0.003214
*RES
1 r_q_reg:Q r_out 0.077138
*END

*D_NET rst_n 0.003464
*CONN
*P rst_n I
*I s_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*CAP
1 rst_n 0.000655
2 s_q_reg:RESET_B 0.001077
3 r_q_reg:RESET_B 0.001732
*RES
1 rst_n r_q_reg:RESET_B 0.015709
2 r_q_reg:RESET_B s_q_reg:RESET_B 0.025855
*END

*D_NET s_d 0.003283
*CONN
*I u_s:X O
*I s_q_reg:D I
*CAP
1 u_s:X 0.001641
2 s_q_reg:D 0.001641
*RES
1 u_s:X s_q_reg:D 0.039393
*END

*D_NET s_out 0.008224
*CONN
*I s_q_reg:Q O
*P s_out O
*CAP
1 s_q_reg:Q 0.004112
2 s_out 0.004112
*RES
1 s_q_reg:Q s_out 0.098684
*END

*D_NET spare_lo 0.001773
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_buf_0:A 0.000223
3 spare_and_1:B 0.000366
4 spare_and_1:A 0.000371
5 spare_and_0:B 0.000143
6 spare_and_0:A 0.000521
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003597
2 spare_and_0:A spare_and_0:B 0.003426
3 spare_and_0:A spare_and_1:A 0.005472
4 spare_and_1:A spare_and_1:B 0.003426
5 spare_and_1:B spare_buf_0:A 0.005358
*END

*D_NET x 0.003952
*CONN
*I u_x:X O
*I u_r:A I
*CAP
1 u_x:X 0.001976
2 u_r:A 0.001976
*RES
1 u_x:X u_r:A 0.047418
*END

*D_NET y 0.001922
*CONN
*I u_y:X O
*I u_r:B I
*CAP
1 u_y:X 0.000961
2 u_r:B 0.000961
*RES
1 u_y:X u_r:B 0.023068
*END

