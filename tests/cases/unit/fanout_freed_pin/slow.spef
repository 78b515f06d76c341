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

*D_NET c0_in 0.008130
*CONN
*P c0_in I
*I y0_q_reg:D I
*CAP
1 c0_in 0.004065
2 y0_q_reg:D 0.004065
*RES
1 c0_in y0_q_reg:D 0.097555
*END

*D_NET c1_in 0.006997
*CONN
*P c1_in I
*I z_q_reg:D I
*CAP
1 c1_in 0.003499
2 z_q_reg:D 0.003499
*RES
1 c1_in z_q_reg:D 0.083967
*END

*D_NET clk 0.011347
*CONN
*P clk I
*I z_q_reg:CLK I
*I y0_q_reg:CLK I
*I p_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 clk 0.000874
2 z_q_reg:CLK 0.000718
3 y0_q_reg:CLK 0.001436
4 p_q_reg:CLK 0.004081
5 en_q_reg:CLK 0.004237
*RES
1 clk en_q_reg:CLK 0.020976
2 en_q_reg:CLK p_q_reg:CLK 0.080712
3 p_q_reg:CLK y0_q_reg:CLK 0.017237
4 y0_q_reg:CLK z_q_reg:CLK 0.017237
*END

*D_NET d0_in 0.003489
*CONN
*P d0_in I
*I u_mask_0:A I
*CAP
1 d0_in 0.001745
2 u_mask_0:A 0.001745
*RES
1 d0_in u_mask_0:A 0.041872
*END

*D_NET d1_in 0.004249
*CONN
*P d1_in I
*I u_mask_1:A I
*CAP
1 d1_in 0.002125
2 u_mask_1:A 0.002125
*RES
1 d1_in u_mask_1:A 0.050992
*END

*D_NET d2_in 0.005009
*CONN
*P d2_in I
*I u_mask_2:A I
*CAP
1 d2_in 0.002505
2 u_mask_2:A 0.002505
*RES
1 d2_in u_mask_2:A 0.060112
*END

*D_NET d3_in 0.004142
*CONN
*P d3_in I
*I u_mask_3:A I
*CAP
1 d3_in 0.002071
2 u_mask_3:A 0.002071
*RES
1 d3_in u_mask_3:A 0.049704
*END

*D_NET d4_in 0.004902
*CONN
*P d4_in I
*I u_mask_4:A I
*CAP
1 d4_in 0.002451
2 u_mask_4:A 0.002451
*RES
1 d4_in u_mask_4:A 0.058824
*END

*D_NET d5_in 0.005662
*CONN
*P d5_in I
*I u_mask_5:A I
*CAP
1 d5_in 0.002831
2 u_mask_5:A 0.002831
*RES
1 d5_in u_mask_5:A 0.067944
*END

*D_NET d6_in 0.006422
*CONN
*P d6_in I
*I u_mask_6:A I
*CAP
1 d6_in 0.003211
2 u_mask_6:A 0.003211
*RES
1 d6_in u_mask_6:A 0.077064
*END

*D_NET en 0.005935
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
1 u_en:X 0.000409
2 u_mask_6:B 0.000228
3 u_mask_5:B 0.000456
4 u_mask_4:B 0.000456
5 u_mask_3:B 0.000542
6 u_mask_2:B 0.001332
7 u_mask_1:B 0.000456
8 u_mask_0:B 0.000951
9 p_q_reg:D 0.001104
*RES
1 u_en:X u_mask_0:B 0.009821
2 u_mask_0:B u_mask_1:B 0.005472
3 u_mask_1:B u_mask_2:B 0.005472
4 u_mask_0:B u_mask_3:B 0.007535
5 u_mask_3:B u_mask_4:B 0.005472
6 u_mask_4:B u_mask_5:B 0.005472
7 u_mask_5:B u_mask_6:B 0.005472
8 u_mask_2:B p_q_reg:D 0.026505
*END

*D_NET en_in 0.001168
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.000584
2 en_q_reg:D 0.000584
*RES
1 en_in en_q_reg:D 0.014016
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

*D_NET m0_out 0.011435
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.005718
2 m0_out 0.005718
*RES
1 u_mask_0:X m0_out 0.137222
*END

*D_NET m1_out 0.010652
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.005326
2 m1_out 0.005326
*RES
1 u_mask_1:X m1_out 0.127828
*END

*D_NET m2_out 0.010709
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.005355
2 m2_out 0.005355
*RES
1 u_mask_2:X m2_out 0.128512
*END

*D_NET m3_out 0.011127
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.005564
2 m3_out 0.005564
*RES
1 u_mask_3:X m3_out 0.133528
*END

*D_NET m4_out 0.011184
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.005592
2 m4_out 0.005592
*RES
1 u_mask_4:X m4_out 0.134212
*END

*D_NET m5_out 0.011241
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.005621
2 m5_out 0.005621
*RES
1 u_mask_5:X m5_out 0.134896
*END

*D_NET m6_out 0.011298
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.005649
2 m6_out 0.005649
*RES
1 u_mask_6:X m6_out 0.135580
*END

*D_NET p_out 0.008999
*CONN
*I p_q_reg:Q O
*P p_out O
*CAP
1 p_q_reg:Q 0.004499
2 p_out 0.004499
*RES
1 p_q_reg:Q p_out 0.107986
*END

*D_NET rst_n 0.010776
*CONN
*P rst_n I
*I z_q_reg:RESET_B I
*I y0_q_reg:RESET_B I
*I p_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000599
2 z_q_reg:RESET_B 0.000718
3 y0_q_reg:RESET_B 0.001436
4 p_q_reg:RESET_B 0.004070
5 en_q_reg:RESET_B 0.003952
*RES
1 rst_n en_q_reg:RESET_B 0.014387
2 en_q_reg:RESET_B p_q_reg:RESET_B 0.080450
3 p_q_reg:RESET_B y0_q_reg:RESET_B 0.017237
4 y0_q_reg:RESET_B z_q_reg:RESET_B 0.017237
*END

*D_NET run_in 0.004279
*CONN
*P run_in I
*I u_en:B I
*CAP
1 run_in 0.002140
2 u_en:B 0.002140
*RES
1 run_in u_en:B 0.051351
*END

*D_NET spare_lo 0.004918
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
1 u_spare_lo:L_LO 0.000790
2 spare_xor_0:B 0.000711
3 spare_xor_0:A 0.000161
4 spare_buf_0:A 0.000545
5 spare_and_1:B 0.000143
6 spare_and_1:A 0.000819
7 spare_and_0:B 0.001364
8 spare_and_0:A 0.000384
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.005785
2 spare_and_0:A spare_and_0:B 0.003426
3 spare_and_0:B spare_buf_0:A 0.013076
4 u_spare_lo:L_LO spare_xor_0:B 0.013184
5 spare_xor_0:B spare_xor_0:A 0.003876
6 spare_and_0:B spare_and_1:A 0.016239
7 spare_and_1:A spare_and_1:B 0.003426
*END

*D_NET y0_out 0.008075
*CONN
*I y0_q_reg:Q O
*P y0_out O
*CAP
1 y0_q_reg:Q 0.004038
2 y0_out 0.004038
*RES
1 y0_q_reg:Q y0_out 0.096906
*END

*D_NET z_out 0.007152
*CONN
*I z_q_reg:Q O
*P z_out O
*CAP
1 z_q_reg:Q 0.003576
2 z_out 0.003576
*RES
1 z_q_reg:Q z_out 0.085825
*END

