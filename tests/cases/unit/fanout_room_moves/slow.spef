*SPEF "IEEE 1481-1998"
*DESIGN "fanout_room_moves"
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

*D_NET c0_in 0.010394
*CONN
*P c0_in I
*I y0_q_reg:D I
*CAP
1 c0_in 0.005197
2 y0_q_reg:D 0.005197
*RES
1 c0_in y0_q_reg:D 0.124733
*END

*D_NET c1_in 0.010191
*CONN
*P c1_in I
*I y1_q_reg:D I
*CAP
1 c1_in 0.005096
2 y1_q_reg:D 0.005096
*RES
1 c1_in y1_q_reg:D 0.122293
*END

*D_NET clk 0.015658
*CONN
*P clk I
*I y1_q_reg:CLK I
*I y0_q_reg:CLK I
*I w1_q_reg:CLK I
*I w0_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 clk 0.000886
2 y1_q_reg:CLK 0.000319
3 y0_q_reg:CLK 0.002542
4 w1_q_reg:CLK 0.002542
5 w0_q_reg:CLK 0.004400
6 en_q_reg:CLK 0.004968
*RES
1 clk en_q_reg:CLK 0.021272
2 en_q_reg:CLK w0_q_reg:CLK 0.097949
3 w0_q_reg:CLK w1_q_reg:CLK 0.007661
4 w1_q_reg:CLK y0_q_reg:CLK 0.053352
5 y0_q_reg:CLK y1_q_reg:CLK 0.007661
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

*D_NET en 0.002814
*CONN
*I u_en:X O
*I u_mask_4:B I
*I u_mask_3:B I
*I u_mask_2:B I
*I u_mask_1:B I
*I u_mask_0:B I
*CAP
1 u_en:X 0.000409
2 u_mask_4:B 0.000228
3 u_mask_3:B 0.000542
4 u_mask_2:B 0.000228
5 u_mask_1:B 0.000456
6 u_mask_0:B 0.000951
*RES
1 u_en:X u_mask_0:B 0.009821
2 u_mask_0:B u_mask_1:B 0.005472
3 u_mask_1:B u_mask_2:B 0.005472
4 u_mask_0:B u_mask_3:B 0.007535
5 u_mask_3:B u_mask_4:B 0.005472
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

*D_NET rst_n 0.015194
*CONN
*P rst_n I
*I y1_q_reg:RESET_B I
*I y0_q_reg:RESET_B I
*I w1_q_reg:RESET_B I
*I w0_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000655
2 y1_q_reg:RESET_B 0.000330
3 y0_q_reg:RESET_B 0.002542
4 w1_q_reg:RESET_B 0.002542
5 w0_q_reg:RESET_B 0.004400
6 en_q_reg:RESET_B 0.004725
*RES
1 rst_n en_q_reg:RESET_B 0.015709
2 en_q_reg:RESET_B w0_q_reg:RESET_B 0.097687
3 w0_q_reg:RESET_B w1_q_reg:RESET_B 0.007923
4 w1_q_reg:RESET_B y0_q_reg:RESET_B 0.053090
5 y0_q_reg:RESET_B y1_q_reg:RESET_B 0.007923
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

*D_NET spare_lo 0.006576
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_buf_0:A 0.002723
3 spare_and_1:B 0.000143
4 spare_and_1:A 0.000422
5 spare_and_0:B 0.002866
6 spare_and_0:A 0.000272
*RES
1 u_spare_lo:L_LO spare_and_1:A 0.003597
2 spare_and_1:A spare_and_0:A 0.003112
3 spare_and_1:A spare_and_1:B 0.003426
4 spare_and_0:A spare_and_0:B 0.003426
5 spare_and_0:B spare_buf_0:A 0.065356
*END

*D_NET w0_out 0.005972
*CONN
*I w0_q_reg:Q O
*P w0_out O
*CAP
1 w0_q_reg:Q 0.002986
2 w0_out 0.002986
*RES
1 w0_q_reg:Q w0_out 0.071666
*END

*D_NET w1_out 0.006331
*CONN
*I w1_q_reg:Q O
*P w1_out O
*CAP
1 w1_q_reg:Q 0.003166
2 w1_out 0.003166
*RES
1 w1_q_reg:Q w1_out 0.075975
*END

*D_NET x0_in 0.007465
*CONN
*P x0_in I
*I w0_q_reg:D I
*CAP
1 x0_in 0.003732
2 w0_q_reg:D 0.003732
*RES
1 x0_in w0_q_reg:D 0.089575
*END

*D_NET x1_in 0.007261
*CONN
*P x1_in I
*I w1_q_reg:D I
*CAP
1 x1_in 0.003631
2 w1_q_reg:D 0.003631
*RES
1 x1_in w1_q_reg:D 0.087136
*END

*D_NET y0_out 0.002404
*CONN
*I y0_q_reg:Q O
*P y0_out O
*CAP
1 y0_q_reg:Q 0.001202
2 y0_out 0.001202
*RES
1 y0_q_reg:Q y0_out 0.028848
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

