*SPEF "IEEE 1481-1998"
*DESIGN "fanout_shared_copies"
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

*D_NET c0_in 0.007174
*CONN
*P c0_in I
*I y0_q_reg:D I
*CAP
1 c0_in 0.003587
2 y0_q_reg:D 0.003587
*RES
1 c0_in y0_q_reg:D 0.086087
*END

*D_NET c1_in 0.010550
*CONN
*P c1_in I
*I y1_q_reg:D I
*CAP
1 c1_in 0.005275
2 y1_q_reg:D 0.005275
*RES
1 c1_in y1_q_reg:D 0.126603
*END

*D_NET clk 0.016456
*CONN
*P clk I
*I y1_q_reg:CLK I
*I y0_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 clk 0.000886
2 y1_q_reg:CLK 0.003944
3 y0_q_reg:CLK 0.007342
4 en_q_reg:CLK 0.004284
*RES
1 clk en_q_reg:CLK 0.021272
2 en_q_reg:CLK y0_q_reg:CLK 0.081533
3 y0_q_reg:CLK y1_q_reg:CLK 0.094666
*END

*D_NET d0_in 0.011389
*CONN
*P d0_in I
*I u_vmask_0:A I
*I u_mask_0:A I
*CAP
1 d0_in 0.001882
2 u_vmask_0:A 0.003812
3 u_mask_0:A 0.005694
*RES
1 d0_in u_mask_0:A 0.045178
2 u_mask_0:A u_vmask_0:A 0.091485
*END

*D_NET d1_in 0.012204
*CONN
*P d1_in I
*I u_vmask_1:A I
*I u_mask_1:A I
*CAP
1 d1_in 0.002290
2 u_vmask_1:A 0.003812
3 u_mask_1:A 0.006102
*RES
1 d1_in u_mask_1:A 0.054959
2 u_mask_1:A u_vmask_1:A 0.091485
*END

*D_NET d2_in 0.013019
*CONN
*P d2_in I
*I u_vmask_2:A I
*I u_mask_2:A I
*CAP
1 d2_in 0.002698
2 u_vmask_2:A 0.003812
3 u_mask_2:A 0.006509
*RES
1 d2_in u_mask_2:A 0.064741
2 u_mask_2:A u_vmask_2:A 0.091485
*END

*D_NET d3_in 0.013834
*CONN
*P d3_in I
*I u_vmask_3:A I
*I u_mask_3:A I
*CAP
1 d3_in 0.003105
2 u_vmask_3:A 0.003812
3 u_mask_3:A 0.006917
*RES
1 d3_in u_mask_3:A 0.074522
2 u_mask_3:A u_vmask_3:A 0.091485
*END

*D_NET d4_in 0.013483
*CONN
*P d4_in I
*I u_vmask_4:A I
*I u_mask_4:A I
*CAP
1 d4_in 0.002471
2 u_vmask_4:A 0.004271
3 u_mask_4:A 0.006742
*RES
1 d4_in u_mask_4:A 0.059303
2 u_mask_4:A u_vmask_4:A 0.102497
*END

*D_NET d5_in 0.014298
*CONN
*P d5_in I
*I u_vmask_5:A I
*I u_mask_5:A I
*CAP
1 d5_in 0.002879
2 u_vmask_5:A 0.004271
3 u_mask_5:A 0.007149
*RES
1 d5_in u_mask_5:A 0.069084
2 u_mask_5:A u_vmask_5:A 0.102497
*END

*D_NET d6_in 0.015114
*CONN
*P d6_in I
*I u_vmask_6:A I
*I u_mask_6:A I
*CAP
1 d6_in 0.003286
2 u_vmask_6:A 0.004271
3 u_mask_6:A 0.007557
*RES
1 d6_in u_mask_6:A 0.078865
2 u_mask_6:A u_vmask_6:A 0.102497
*END

*D_NET d7_in 0.010702
*CONN
*P d7_in I
*I u_vmask_7:A I
*CAP
1 d7_in 0.005351
2 u_vmask_7:A 0.005351
*RES
1 d7_in u_vmask_7:A 0.128421
*END

*D_NET en 0.008801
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
2 u_mask_6:B 0.002765
3 u_mask_5:B 0.000456
4 u_mask_4:B 0.000542
5 u_mask_3:B 0.000228
6 u_mask_2:B 0.000456
7 u_mask_1:B 0.000456
8 u_mask_0:B 0.000951
9 u_en_b:A 0.002537
*RES
1 u_en:X u_mask_0:B 0.009821
2 u_mask_0:B u_mask_1:B 0.005472
3 u_mask_1:B u_mask_2:B 0.005472
4 u_mask_2:B u_mask_3:B 0.005472
5 u_mask_0:B u_mask_4:B 0.007535
6 u_mask_4:B u_mask_5:B 0.005472
7 u_mask_5:B u_mask_6:B 0.005472
8 u_mask_6:B u_en_b:A 0.060899
*END

*D_NET en_b 0.005002
*CONN
*I u_en_b:X O
*I u_vmask_7:B I
*I u_vmask_6:B I
*I u_vmask_5:B I
*I u_vmask_4:B I
*I u_vmask_3:B I
*I u_vmask_2:B I
*I u_vmask_1:B I
*I u_vmask_0:B I
*CAP
1 u_en_b:X 0.000729
2 u_vmask_7:B 0.000228
3 u_vmask_6:B 0.000456
4 u_vmask_5:B 0.000456
5 u_vmask_4:B 0.000632
6 u_vmask_3:B 0.000228
7 u_vmask_2:B 0.000456
8 u_vmask_1:B 0.000456
9 u_vmask_0:B 0.001361
*RES
1 u_en_b:X u_vmask_0:B 0.017493
2 u_vmask_0:B u_vmask_1:B 0.005472
3 u_vmask_1:B u_vmask_2:B 0.005472
4 u_vmask_2:B u_vmask_3:B 0.005472
5 u_vmask_0:B u_vmask_4:B 0.009701
6 u_vmask_4:B u_vmask_5:B 0.005472
7 u_vmask_5:B u_vmask_6:B 0.005472
8 u_vmask_6:B u_vmask_7:B 0.005472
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

*D_NET m3_out 0.010151
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.005075
2 m3_out 0.005075
*RES
1 u_mask_3:X m3_out 0.121809
*END

*D_NET m4_out 0.011160
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.005580
2 m4_out 0.005580
*RES
1 u_mask_4:X m4_out 0.133916
*END

*D_NET m5_out 0.010774
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.005387
2 m5_out 0.005387
*RES
1 u_mask_5:X m5_out 0.129287
*END

*D_NET m6_out 0.010677
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.005339
2 m6_out 0.005339
*RES
1 u_mask_6:X m6_out 0.128125
*END

*D_NET rst_n 0.015970
*CONN
*P rst_n I
*I y1_q_reg:RESET_B I
*I y0_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000655
2 y1_q_reg:RESET_B 0.003944
3 y0_q_reg:RESET_B 0.007331
4 en_q_reg:RESET_B 0.004041
*RES
1 rst_n en_q_reg:RESET_B 0.015709
2 en_q_reg:RESET_B y0_q_reg:RESET_B 0.081271
3 y0_q_reg:RESET_B y1_q_reg:RESET_B 0.094666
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

*D_NET spare_lo 0.009909
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_1:A I
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.003032
2 spare_buf_1:A 0.001576
3 spare_buf_0:A 0.003093
4 spare_and_1:B 0.000780
5 spare_and_1:A 0.000143
6 spare_and_0:B 0.001142
7 spare_and_0:A 0.000143
*RES
1 u_spare_lo:L_LO spare_buf_1:A 0.022526
2 spare_buf_1:A spare_and_1:B 0.015287
3 spare_and_1:B spare_and_1:A 0.003426
4 u_spare_lo:L_LO spare_buf_0:A 0.050251
5 spare_buf_0:A spare_and_0:B 0.023986
6 spare_and_0:B spare_and_0:A 0.003426
*END

*D_NET v0_out 0.005591
*CONN
*I u_vmask_0:X O
*P v0_out O
*CAP
1 u_vmask_0:X 0.002795
2 v0_out 0.002795
*RES
1 u_vmask_0:X v0_out 0.067089
*END

*D_NET v1_out 0.004776
*CONN
*I u_vmask_1:X O
*P v1_out O
*CAP
1 u_vmask_1:X 0.002388
2 v1_out 0.002388
*RES
1 u_vmask_1:X v1_out 0.057308
*END

*D_NET v2_out 0.004390
*CONN
*I u_vmask_2:X O
*P v2_out O
*CAP
1 u_vmask_2:X 0.002195
2 v2_out 0.002195
*RES
1 u_vmask_2:X v2_out 0.052679
*END

*D_NET v3_out 0.004293
*CONN
*I u_vmask_3:X O
*P v3_out O
*CAP
1 u_vmask_3:X 0.002147
2 v3_out 0.002147
*RES
1 u_vmask_3:X v3_out 0.051517
*END

*D_NET v4_out 0.005591
*CONN
*I u_vmask_4:X O
*P v4_out O
*CAP
1 u_vmask_4:X 0.002795
2 v4_out 0.002795
*RES
1 u_vmask_4:X v4_out 0.067089
*END

*D_NET v5_out 0.005494
*CONN
*I u_vmask_5:X O
*P v5_out O
*CAP
1 u_vmask_5:X 0.002747
2 v5_out 0.002747
*RES
1 u_vmask_5:X v5_out 0.065926
*END

*D_NET v6_out 0.005397
*CONN
*I u_vmask_6:X O
*P v6_out O
*CAP
1 u_vmask_6:X 0.002698
2 v6_out 0.002698
*RES
1 u_vmask_6:X v6_out 0.064763
*END

*D_NET v7_out 0.005300
*CONN
*I u_vmask_7:X O
*P v7_out O
*CAP
1 u_vmask_7:X 0.002650
2 v7_out 0.002650
*RES
1 u_vmask_7:X v7_out 0.063601
*END

*D_NET y0_out 0.010572
*CONN
*I y0_q_reg:Q O
*P y0_out O
*CAP
1 y0_q_reg:Q 0.005286
2 y0_out 0.005286
*RES
1 y0_q_reg:Q y0_out 0.126865
*END

*D_NET y1_out 0.003042
*CONN
*I y1_q_reg:Q O
*P y1_out O
*CAP
1 y1_q_reg:Q 0.001521
2 y1_out 0.001521
*RES
1 y1_q_reg:Q y1_out 0.036508
*END

