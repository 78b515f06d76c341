*SPEF "IEEE 1481-1998"
*DESIGN "t6_dead_chain"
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

*D_NET clk 0.008084
*CONN
*P clk I
*I tag_q_reg_3_:CLK I
*I tag_q_reg_2_:CLK I
*I tag_q_reg_1_:CLK I
*I tag_q_reg_0_:CLK I
*I match_q_reg:CLK I
*CAP
1 clk 0.001318
2 tag_q_reg_3_:CLK 0.000262
3 tag_q_reg_2_:CLK 0.000262
4 tag_q_reg_1_:CLK 0.002462
5 tag_q_reg_0_:CLK 0.002703
6 match_q_reg:CLK 0.001076
*RES
1 clk tag_q_reg_0_:CLK 0.031603
2 tag_q_reg_0_:CLK tag_q_reg_2_:CLK 0.006283
3 tag_q_reg_0_:CLK tag_q_reg_1_:CLK 0.026928
4 tag_q_reg_1_:CLK tag_q_reg_3_:CLK 0.006283
5 tag_q_reg_1_:CLK match_q_reg:CLK 0.025806
*END

*D_NET eq[0] 0.002718
*CONN
*I u_eq_0:Y O
*I u_match:A I
*CAP
1 u_eq_0:Y 0.001359
2 u_match:A 0.001359
*RES
1 u_eq_0:Y u_match:A 0.032580
*END

*D_NET eq[1] 0.002050
*CONN
*I u_eq_1:Y O
*I u_match:B I
*CAP
1 u_eq_1:Y 0.001025
2 u_match:B 0.001025
*RES
1 u_eq_1:Y u_match:B 0.024576
*END

*D_NET eq[2] 0.001379
*CONN
*I u_eq_2:Y O
*I u_match:C I
*CAP
1 u_eq_2:Y 0.000690
2 u_match:C 0.000690
*RES
1 u_eq_2:Y u_match:C 0.016535
*END

*D_NET eq[3] 0.000718
*CONN
*I u_eq_3:Y O
*I u_match:D I
*CAP
1 u_eq_3:Y 0.000359
2 u_match:D 0.000359
*RES
1 u_eq_3:Y u_match:D 0.008611
*END

*D_NET hdr[10] 0.000981
*CONN
*P hdr[10] I
*I tag_q_reg_2_:D I
*CAP
1 hdr[10] 0.000490
2 tag_q_reg_2_:D 0.000490
*RES
1 hdr[10] tag_q_reg_2_:D 0.011758
*END

*D_NET hdr[11] 0.003352
*CONN
*P hdr[11] I
*I tag_q_reg_3_:D I
*CAP
1 hdr[11] 0.001676
2 tag_q_reg_3_:D 0.001676
*RES
1 hdr[11] tag_q_reg_3_:D 0.040182
*END

*D_NET hdr[4] 0.001608
*CONN
*P hdr[4] I
*I u_eq_0:A I
*CAP
1 hdr[4] 0.000804
2 u_eq_0:A 0.000804
*RES
1 hdr[4] u_eq_0:A 0.019270
*END

*D_NET hdr[5] 0.002481
*CONN
*P hdr[5] I
*I u_eq_1:A I
*CAP
1 hdr[5] 0.001241
2 u_eq_1:A 0.001241
*RES
1 hdr[5] u_eq_1:A 0.029742
*END

*D_NET hdr[6] 0.003355
*CONN
*P hdr[6] I
*I u_eq_2:A I
*CAP
1 hdr[6] 0.001677
2 u_eq_2:A 0.001677
*RES
1 hdr[6] u_eq_2:A 0.040214
*END

*D_NET hdr[7] 0.004228
*CONN
*P hdr[7] I
*I u_eq_3:A I
*CAP
1 hdr[7] 0.002114
2 u_eq_3:A 0.002114
*RES
1 hdr[7] u_eq_3:A 0.050686
*END

*D_NET hdr[8] 0.001193
*CONN
*P hdr[8] I
*I tag_q_reg_0_:D I
*CAP
1 hdr[8] 0.000597
2 tag_q_reg_0_:D 0.000597
*RES
1 hdr[8] tag_q_reg_0_:D 0.014301
*END

*D_NET hdr[9] 0.003564
*CONN
*P hdr[9] I
*I tag_q_reg_1_:D I
*CAP
1 hdr[9] 0.001782
2 tag_q_reg_1_:D 0.001782
*RES
1 hdr[9] tag_q_reg_1_:D 0.042725
*END

*D_NET key[0] 0.002690
*CONN
*P key[0] I
*I u_eq_0:B I
*CAP
1 key[0] 0.001345
2 u_eq_0:B 0.001345
*RES
1 key[0] u_eq_0:B 0.032243
*END

*D_NET key[1] 0.003563
*CONN
*P key[1] I
*I u_eq_1:B I
*CAP
1 key[1] 0.001782
2 u_eq_1:B 0.001782
*RES
1 key[1] u_eq_1:B 0.042715
*END

*D_NET key[2] 0.004437
*CONN
*P key[2] I
*I u_eq_2:B I
*CAP
1 key[2] 0.002219
2 u_eq_2:B 0.002219
*RES
1 key[2] u_eq_2:B 0.053187
*END

*D_NET key[3] 0.005311
*CONN
*P key[3] I
*I u_eq_3:B I
*CAP
1 key[3] 0.002655
2 u_eq_3:B 0.002655
*RES
1 key[3] u_eq_3:B 0.063659
*END

*D_NET match 0.001521
*CONN
*I u_match_out:X O
*P match O
*CAP
1 u_match_out:X 0.000760
2 match 0.000760
*RES
1 u_match_out:X match 0.018232
*END

*D_NET match_d 0.000457
*CONN
*I u_match:X O
*I match_q_reg:D I
*CAP
1 u_match:X 0.000228
2 match_q_reg:D 0.000228
*RES
1 u_match:X match_q_reg:D 0.005474
*END

*D_NET match_q 0.001203
*CONN
*I match_q_reg:Q O
*I u_match_out:A I
*CAP
1 match_q_reg:Q 0.000601
2 u_match_out:A 0.000601
*RES
1 match_q_reg:Q u_match_out:A 0.014418
*END

*D_NET rst_n 0.007302
*CONN
*P rst_n I
*I tag_q_reg_3_:RESET_B I
*I tag_q_reg_2_:RESET_B I
*I tag_q_reg_1_:RESET_B I
*I tag_q_reg_0_:RESET_B I
*I match_q_reg:RESET_B I
*CAP
1 rst_n 0.000918
2 tag_q_reg_3_:RESET_B 0.000271
3 tag_q_reg_2_:RESET_B 0.000271
4 tag_q_reg_1_:RESET_B 0.002462
5 tag_q_reg_0_:RESET_B 0.002312
6 match_q_reg:RESET_B 0.001067
*RES
1 rst_n tag_q_reg_0_:RESET_B 0.022010
2 tag_q_reg_0_:RESET_B tag_q_reg_2_:RESET_B 0.006498
3 tag_q_reg_0_:RESET_B tag_q_reg_1_:RESET_B 0.026928
4 tag_q_reg_1_:RESET_B tag_q_reg_3_:RESET_B 0.006498
5 tag_q_reg_1_:RESET_B match_q_reg:RESET_B 0.025591
*END

*D_NET spare_lo 0.000480
*CONN
*I u_spare_lo:L_LO O
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000123
2 spare_and_0:B 0.000117
3 spare_and_0:A 0.000240
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.002950
2 spare_and_0:A spare_and_0:B 0.002810
*END

*D_NET tag[0] 0.002997
*CONN
*I u_tag_out_0:X O
*P tag[0] O
*CAP
1 u_tag_out_0:X 0.001498
2 tag[0] 0.001498
*RES
1 u_tag_out_0:X tag[0] 0.035923
*END

*D_NET tag[1] 0.002557
*CONN
*I u_tag_out_1:X O
*P tag[1] O
*CAP
1 u_tag_out_1:X 0.001278
2 tag[1] 0.001278
*RES
1 u_tag_out_1:X tag[1] 0.030649
*END

*D_NET tag[2] 0.003028
*CONN
*I u_tag_out_2:X O
*P tag[2] O
*CAP
1 u_tag_out_2:X 0.001514
2 tag[2] 0.001514
*RES
1 u_tag_out_2:X tag[2] 0.036297
*END

*D_NET tag[3] 0.002526
*CONN
*I u_tag_out_3:X O
*P tag[3] O
*CAP
1 u_tag_out_3:X 0.001263
2 tag[3] 0.001263
*RES
1 u_tag_out_3:X tag[3] 0.030275
*END

*D_NET tag_q[0] 0.003449
*CONN
*I tag_q_reg_0_:Q O
*I u_tag_out_0:A I
*CAP
1 tag_q_reg_0_:Q 0.001725
2 u_tag_out_0:A 0.001725
*RES
1 tag_q_reg_0_:Q u_tag_out_0:A 0.041346
*END

*D_NET tag_q[1] 0.001577
*CONN
*I tag_q_reg_1_:Q O
*I u_tag_out_1:A I
*CAP
1 tag_q_reg_1_:Q 0.000789
2 u_tag_out_1:A 0.000789
*RES
1 tag_q_reg_1_:Q u_tag_out_1:A 0.018906
*END

*D_NET tag_q[2] 0.003449
*CONN
*I tag_q_reg_2_:Q O
*I u_tag_out_2:A I
*CAP
1 tag_q_reg_2_:Q 0.001725
2 u_tag_out_2:A 0.001725
*RES
1 tag_q_reg_2_:Q u_tag_out_2:A 0.041346
*END

*D_NET tag_q[3] 0.001577
*CONN
*I tag_q_reg_3_:Q O
*I u_tag_out_3:A I
*CAP
1 tag_q_reg_3_:Q 0.000789
2 u_tag_out_3:A 0.000789
*RES
1 tag_q_reg_3_:Q u_tag_out_3:A 0.018906
*END

