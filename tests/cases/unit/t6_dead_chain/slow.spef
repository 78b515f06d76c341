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

*D_NET clk 0.009846
*CONN
*P clk I
*I tag_q_reg_3_:CLK I
*I tag_q_reg_2_:CLK I
*I tag_q_reg_1_:CLK I
*I tag_q_reg_0_:CLK I
*I match_q_reg:CLK I
*CAP
1 clk 0.001606
2 tag_q_reg_3_:CLK 0.000319
3 tag_q_reg_2_:CLK 0.000319
4 tag_q_reg_1_:CLK 0.002998
5 tag_q_reg_0_:CLK 0.003293
6 match_q_reg:CLK 0.001311
*RES
1 clk tag_q_reg_0_:CLK 0.038532
2 tag_q_reg_0_:CLK tag_q_reg_2_:CLK 0.007661
3 tag_q_reg_0_:CLK tag_q_reg_1_:CLK 0.032832
4 tag_q_reg_1_:CLK tag_q_reg_3_:CLK 0.007661
5 tag_q_reg_1_:CLK match_q_reg:CLK 0.031464
*END

*D_NET eq[0] 0.003310
*CONN
*I u_eq_0:Y O
*I u_match:A I
*CAP
1 u_eq_0:Y 0.001655
2 u_match:A 0.001655
*RES
1 u_eq_0:Y u_match:A 0.039723
*END

*D_NET eq[1] 0.002497
*CONN
*I u_eq_1:Y O
*I u_match:B I
*CAP
1 u_eq_1:Y 0.001249
2 u_match:B 0.001249
*RES
1 u_eq_1:Y u_match:B 0.029965
*END

*D_NET eq[2] 0.001680
*CONN
*I u_eq_2:Y O
*I u_match:C I
*CAP
1 u_eq_2:Y 0.000840
2 u_match:C 0.000840
*RES
1 u_eq_2:Y u_match:C 0.020161
*END

*D_NET eq[3] 0.000875
*CONN
*I u_eq_3:Y O
*I u_match:D I
*CAP
1 u_eq_3:Y 0.000437
2 u_match:D 0.000437
*RES
1 u_eq_3:Y u_match:D 0.010499
*END

*D_NET hdr[10] 0.001195
*CONN
*P hdr[10] I
*I tag_q_reg_2_:D I
*CAP
1 hdr[10] 0.000597
2 tag_q_reg_2_:D 0.000597
*RES
1 hdr[10] tag_q_reg_2_:D 0.014335
*END

*D_NET hdr[11] 0.004083
*CONN
*P hdr[11] I
*I tag_q_reg_3_:D I
*CAP
1 hdr[11] 0.002041
2 tag_q_reg_3_:D 0.002041
*RES
1 hdr[11] tag_q_reg_3_:D 0.048991
*END

*D_NET hdr[4] 0.001958
*CONN
*P hdr[4] I
*I u_eq_0:A I
*CAP
1 hdr[4] 0.000979
2 u_eq_0:A 0.000979
*RES
1 hdr[4] u_eq_0:A 0.023495
*END

*D_NET hdr[5] 0.003022
*CONN
*P hdr[5] I
*I u_eq_1:A I
*CAP
1 hdr[5] 0.001511
2 u_eq_1:A 0.001511
*RES
1 hdr[5] u_eq_1:A 0.036263
*END

*D_NET hdr[6] 0.004086
*CONN
*P hdr[6] I
*I u_eq_2:A I
*CAP
1 hdr[6] 0.002043
2 u_eq_2:A 0.002043
*RES
1 hdr[6] u_eq_2:A 0.049031
*END

*D_NET hdr[7] 0.005150
*CONN
*P hdr[7] I
*I u_eq_3:A I
*CAP
1 hdr[7] 0.002575
2 u_eq_3:A 0.002575
*RES
1 hdr[7] u_eq_3:A 0.061799
*END

*D_NET hdr[8] 0.001453
*CONN
*P hdr[8] I
*I tag_q_reg_0_:D I
*CAP
1 hdr[8] 0.000727
2 tag_q_reg_0_:D 0.000727
*RES
1 hdr[8] tag_q_reg_0_:D 0.017436
*END

*D_NET hdr[9] 0.004341
*CONN
*P hdr[9] I
*I tag_q_reg_1_:D I
*CAP
1 hdr[9] 0.002171
2 tag_q_reg_1_:D 0.002171
*RES
1 hdr[9] tag_q_reg_1_:D 0.052092
*END

*D_NET key[0] 0.003276
*CONN
*P key[0] I
*I u_eq_0:B I
*CAP
1 key[0] 0.001638
2 u_eq_0:B 0.001638
*RES
1 key[0] u_eq_0:B 0.039313
*END

*D_NET key[1] 0.004340
*CONN
*P key[1] I
*I u_eq_1:B I
*CAP
1 key[1] 0.002170
2 u_eq_1:B 0.002170
*RES
1 key[1] u_eq_1:B 0.052081
*END

*D_NET key[2] 0.005404
*CONN
*P key[2] I
*I u_eq_2:B I
*CAP
1 key[2] 0.002702
2 u_eq_2:B 0.002702
*RES
1 key[2] u_eq_2:B 0.064849
*END

*D_NET key[3] 0.006468
*CONN
*P key[3] I
*I u_eq_3:B I
*CAP
1 key[3] 0.003234
2 u_eq_3:B 0.003234
*RES
1 key[3] u_eq_3:B 0.077617
*END

*D_NET match 0.001853
*CONN
*I u_match_out:X O
*P match O
*CAP
1 u_match_out:X 0.000926
2 match 0.000926
*RES
1 u_match_out:X match 0.022230
*END

*D_NET match_d 0.000556
*CONN
*I u_match:X O
*I match_q_reg:D I
*CAP
1 u_match:X 0.000278
2 match_q_reg:D 0.000278
*RES
1 u_match:X match_q_reg:D 0.006675
*END

*D_NET match_q 0.001465
*CONN
*I match_q_reg:Q O
*I u_match_out:A I
*CAP
1 match_q_reg:Q 0.000732
2 u_match_out:A 0.000732
*RES
1 match_q_reg:Q u_match_out:A 0.017579
*END

*D_NET rst_n 0.008893
*CONN
*P rst_n I
*I tag_q_reg_3_:RESET_B I
*I tag_q_reg_2_:RESET_B I
*I tag_q_reg_1_:RESET_B I
*I tag_q_reg_0_:RESET_B I
*I match_q_reg:RESET_B I
*CAP
1 rst_n 0.001118
2 tag_q_reg_3_:RESET_B 0.000330
3 tag_q_reg_2_:RESET_B 0.000330
4 tag_q_reg_1_:RESET_B 0.002998
5 tag_q_reg_0_:RESET_B 0.002816
6 match_q_reg:RESET_B 0.001300
*RES
1 rst_n tag_q_reg_0_:RESET_B 0.026836
2 tag_q_reg_0_:RESET_B tag_q_reg_2_:RESET_B 0.007923
3 tag_q_reg_0_:RESET_B tag_q_reg_1_:RESET_B 0.032832
4 tag_q_reg_1_:RESET_B tag_q_reg_3_:RESET_B 0.007923
5 tag_q_reg_1_:RESET_B match_q_reg:RESET_B 0.031202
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

*D_NET tag[0] 0.003650
*CONN
*I u_tag_out_0:X O
*P tag[0] O
*CAP
1 u_tag_out_0:X 0.001825
2 tag[0] 0.001825
*RES
1 u_tag_out_0:X tag[0] 0.043799
*END

*D_NET tag[1] 0.003114
*CONN
*I u_tag_out_1:X O
*P tag[1] O
*CAP
1 u_tag_out_1:X 0.001557
2 tag[1] 0.001557
*RES
1 u_tag_out_1:X tag[1] 0.037369
*END

*D_NET tag[2] 0.003688
*CONN
*I u_tag_out_2:X O
*P tag[2] O
*CAP
1 u_tag_out_2:X 0.001844
2 tag[2] 0.001844
*RES
1 u_tag_out_2:X tag[2] 0.044255
*END

*D_NET tag[3] 0.003076
*CONN
*I u_tag_out_3:X O
*P tag[3] O
*CAP
1 u_tag_out_3:X 0.001538
2 tag[3] 0.001538
*RES
1 u_tag_out_3:X tag[3] 0.036913
*END

*D_NET tag_q[0] 0.004201
*CONN
*I tag_q_reg_0_:Q O
*I u_tag_out_0:A I
*CAP
1 tag_q_reg_0_:Q 0.002100
2 u_tag_out_0:A 0.002100
*RES
1 tag_q_reg_0_:Q u_tag_out_0:A 0.050411
*END

*D_NET tag_q[1] 0.001921
*CONN
*I tag_q_reg_1_:Q O
*I u_tag_out_1:A I
*CAP
1 tag_q_reg_1_:Q 0.000960
2 u_tag_out_1:A 0.000960
*RES
1 tag_q_reg_1_:Q u_tag_out_1:A 0.023051
*END

*D_NET tag_q[2] 0.004201
*CONN
*I tag_q_reg_2_:Q O
*I u_tag_out_2:A I
*CAP
1 tag_q_reg_2_:Q 0.002100
2 u_tag_out_2:A 0.002100
*RES
1 tag_q_reg_2_:Q u_tag_out_2:A 0.050411
*END

*D_NET tag_q[3] 0.001921
*CONN
*I tag_q_reg_3_:Q O
*I u_tag_out_3:A I
*CAP
1 tag_q_reg_3_:Q 0.000960
2 u_tag_out_3:A 0.000960
*RES
1 tag_q_reg_3_:Q u_tag_out_3:A 0.023051
*END

