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

*D_NET c0_in 0.005890
*CONN
*P c0_in I
*I y0_q_reg:D I
*CAP
1 c0_in 0.002945
2 y0_q_reg:D 0.002945
*RES
1 c0_in y0_q_reg:D 0.070607
*END

*D_NET c1_in 0.008662
*CONN
*P c1_in I
*I y1_q_reg:D I
*CAP
1 c1_in 0.004331
2 y1_q_reg:D 0.004331
*RES
1 c1_in y1_q_reg:D 0.103836
*END

*D_NET clk 0.013511
*CONN
*P clk I
*I y1_q_reg:CLK I
*I y0_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 clk 0.000728
2 y1_q_reg:CLK 0.003239
3 y0_q_reg:CLK 0.006028
4 en_q_reg:CLK 0.003517
*RES
1 clk en_q_reg:CLK 0.017447
2 en_q_reg:CLK y0_q_reg:CLK 0.066871
3 y0_q_reg:CLK y1_q_reg:CLK 0.077642
*END

*D_NET d0_in 0.009351
*CONN
*P d0_in I
*I u_vmask_0:A I
*I u_mask_0:A I
*CAP
1 d0_in 0.001546
2 u_vmask_0:A 0.003130
3 u_mask_0:A 0.004675
*RES
1 d0_in u_mask_0:A 0.037054
2 u_mask_0:A u_vmask_0:A 0.075034
*END

*D_NET d1_in 0.010020
*CONN
*P d1_in I
*I u_vmask_1:A I
*I u_mask_1:A I
*CAP
1 d1_in 0.001880
2 u_vmask_1:A 0.003130
3 u_mask_1:A 0.005010
*RES
1 d1_in u_mask_1:A 0.045076
2 u_mask_1:A u_vmask_1:A 0.075034
*END

*D_NET d2_in 0.010689
*CONN
*P d2_in I
*I u_vmask_2:A I
*I u_mask_2:A I
*CAP
1 d2_in 0.002215
2 u_vmask_2:A 0.003130
3 u_mask_2:A 0.005345
*RES
1 d2_in u_mask_2:A 0.053099
2 u_mask_2:A u_vmask_2:A 0.075034
*END

*D_NET d3_in 0.011358
*CONN
*P d3_in I
*I u_vmask_3:A I
*I u_mask_3:A I
*CAP
1 d3_in 0.002549
2 u_vmask_3:A 0.003130
3 u_mask_3:A 0.005679
*RES
1 d3_in u_mask_3:A 0.061121
2 u_mask_3:A u_vmask_3:A 0.075034
*END

*D_NET d4_in 0.011071
*CONN
*P d4_in I
*I u_vmask_4:A I
*I u_mask_4:A I
*CAP
1 d4_in 0.002029
2 u_vmask_4:A 0.003506
3 u_mask_4:A 0.005535
*RES
1 d4_in u_mask_4:A 0.048639
2 u_mask_4:A u_vmask_4:A 0.084066
*END

*D_NET d5_in 0.011740
*CONN
*P d5_in I
*I u_vmask_5:A I
*I u_mask_5:A I
*CAP
1 d5_in 0.002363
2 u_vmask_5:A 0.003506
3 u_mask_5:A 0.005870
*RES
1 d5_in u_mask_5:A 0.056661
2 u_mask_5:A u_vmask_5:A 0.084066
*END

*D_NET d6_in 0.012409
*CONN
*P d6_in I
*I u_vmask_6:A I
*I u_mask_6:A I
*CAP
1 d6_in 0.002698
2 u_vmask_6:A 0.003506
3 u_mask_6:A 0.006205
*RES
1 d6_in u_mask_6:A 0.064683
2 u_mask_6:A u_vmask_6:A 0.084066
*END

*D_NET d7_in 0.008787
*CONN
*P d7_in I
*I u_vmask_7:A I
*CAP
1 d7_in 0.004393
2 u_vmask_7:A 0.004393
*RES
1 d7_in u_vmask_7:A 0.105328
*END

*D_NET en 0.007226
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
2 u_mask_6:B 0.002271
3 u_mask_5:B 0.000374
4 u_mask_4:B 0.000445
5 u_mask_3:B 0.000187
6 u_mask_2:B 0.000374
7 u_mask_1:B 0.000374
8 u_mask_0:B 0.000781
9 u_en_b:A 0.002083
*RES
1 u_en:X u_mask_0:B 0.008055
2 u_mask_0:B u_mask_1:B 0.004488
3 u_mask_1:B u_mask_2:B 0.004488
4 u_mask_2:B u_mask_3:B 0.004488
5 u_mask_0:B u_mask_4:B 0.006180
6 u_mask_4:B u_mask_5:B 0.004488
7 u_mask_5:B u_mask_6:B 0.004488
8 u_mask_6:B u_en_b:A 0.049948
*END

*D_NET en_b 0.004107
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
1 u_en_b:X 0.000598
2 u_vmask_7:B 0.000187
3 u_vmask_6:B 0.000374
4 u_vmask_5:B 0.000374
5 u_vmask_4:B 0.000519
6 u_vmask_3:B 0.000187
7 u_vmask_2:B 0.000374
8 u_vmask_1:B 0.000374
9 u_vmask_0:B 0.001118
*RES
1 u_en_b:X u_vmask_0:B 0.014348
2 u_vmask_0:B u_vmask_1:B 0.004488
3 u_vmask_1:B u_vmask_2:B 0.004488
4 u_vmask_2:B u_vmask_3:B 0.004488
5 u_vmask_0:B u_vmask_4:B 0.007957
6 u_vmask_4:B u_vmask_5:B 0.004488
7 u_vmask_5:B u_vmask_6:B 0.004488
8 u_vmask_6:B u_vmask_7:B 0.004488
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

*D_NET m3_out 0.008334
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.004167
2 m3_out 0.004167
*RES
1 u_mask_3:X m3_out 0.099905
*END

*D_NET m4_out 0.009163
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.004581
2 m4_out 0.004581
*RES
1 u_mask_4:X m4_out 0.109834
*END

*D_NET m5_out 0.008846
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.004423
2 m5_out 0.004423
*RES
1 u_mask_5:X m5_out 0.106038
*END

*D_NET m6_out 0.008766
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.004383
2 m6_out 0.004383
*RES
1 u_mask_6:X m6_out 0.105085
*END

*D_NET rst_n 0.013113
*CONN
*P rst_n I
*I y1_q_reg:RESET_B I
*I y0_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000537
2 y1_q_reg:RESET_B 0.003239
3 y0_q_reg:RESET_B 0.006019
4 en_q_reg:RESET_B 0.003318
*RES
1 rst_n en_q_reg:RESET_B 0.012884
2 en_q_reg:RESET_B y0_q_reg:RESET_B 0.066656
3 y0_q_reg:RESET_B y1_q_reg:RESET_B 0.077642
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

*D_NET spare_lo 0.008135
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_1:A I
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.002490
2 spare_buf_1:A 0.001294
3 spare_buf_0:A 0.002540
4 spare_and_1:B 0.000640
5 spare_and_1:A 0.000117
6 spare_and_0:B 0.000938
7 spare_and_0:A 0.000117
*RES
1 u_spare_lo:L_LO spare_buf_1:A 0.018476
2 spare_buf_1:A spare_and_1:B 0.012538
3 spare_and_1:B spare_and_1:A 0.002810
4 u_spare_lo:L_LO spare_buf_0:A 0.041215
5 spare_buf_0:A spare_and_0:B 0.019672
6 spare_and_0:B spare_and_0:A 0.002810
*END

*D_NET v0_out 0.004590
*CONN
*I u_vmask_0:X O
*P v0_out O
*CAP
1 u_vmask_0:X 0.002295
2 v0_out 0.002295
*RES
1 u_vmask_0:X v0_out 0.055025
*END

*D_NET v1_out 0.003921
*CONN
*I u_vmask_1:X O
*P v1_out O
*CAP
1 u_vmask_1:X 0.001961
2 v1_out 0.001961
*RES
1 u_vmask_1:X v1_out 0.047002
*END

*D_NET v2_out 0.003604
*CONN
*I u_vmask_2:X O
*P v2_out O
*CAP
1 u_vmask_2:X 0.001802
2 v2_out 0.001802
*RES
1 u_vmask_2:X v2_out 0.043206
*END

*D_NET v3_out 0.003525
*CONN
*I u_vmask_3:X O
*P v3_out O
*CAP
1 u_vmask_3:X 0.001762
2 v3_out 0.001762
*RES
1 u_vmask_3:X v3_out 0.042253
*END

*D_NET v4_out 0.004590
*CONN
*I u_vmask_4:X O
*P v4_out O
*CAP
1 u_vmask_4:X 0.002295
2 v4_out 0.002295
*RES
1 u_vmask_4:X v4_out 0.055025
*END

*D_NET v5_out 0.004511
*CONN
*I u_vmask_5:X O
*P v5_out O
*CAP
1 u_vmask_5:X 0.002255
2 v5_out 0.002255
*RES
1 u_vmask_5:X v5_out 0.054071
*END

*D_NET v6_out 0.004431
*CONN
*I u_vmask_6:X O
*P v6_out O
*CAP
1 u_vmask_6:X 0.002216
2 v6_out 0.002216
*RES
1 u_vmask_6:X v6_out 0.053117
*END

*D_NET v7_out 0.004352
*CONN
*I u_vmask_7:X O
*P v7_out O
*CAP
1 u_vmask_7:X 0.002176
2 v7_out 0.002176
*RES
1 u_vmask_7:X v7_out 0.052164
*END

*D_NET y0_out 0.008680
*CONN
*I y0_q_reg:Q O
*P y0_out O
*CAP
1 y0_q_reg:Q 0.004340
2 y0_out 0.004340
*RES
1 y0_q_reg:Q y0_out 0.104051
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

