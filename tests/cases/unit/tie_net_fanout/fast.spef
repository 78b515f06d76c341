*SPEF "IEEE 1481-1998"
*DESIGN "tie_net_fanout"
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

*D_NET clk 0.000182
*CONN
*P clk I
*I u_ckbuf_0:A I
*CAP
1 clk 0.000091
2 u_ckbuf_0:A 0.000091
*RES
1 clk u_ckbuf_0:A 0.002183
*END

*D_NET clk_l0 0.011761
*CONN
*I u_ckbuf_0:X O
*I t8_q_reg:CLK I
*I t7_q_reg:CLK I
*I t6_q_reg:CLK I
*I t5_q_reg:CLK I
*I t4_q_reg:CLK I
*I t3_q_reg:CLK I
*I t2_q_reg:CLK I
*I t1_q_reg:CLK I
*I t0_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000667
2 t8_q_reg:CLK 0.000262
3 t7_q_reg:CLK 0.000262
4 t6_q_reg:CLK 0.001048
5 t5_q_reg:CLK 0.002611
6 t4_q_reg:CLK 0.002874
7 t3_q_reg:CLK 0.002492
8 t2_q_reg:CLK 0.000515
9 t1_q_reg:CLK 0.000515
10 t0_q_reg:CLK 0.000515
*RES
1 u_ckbuf_0:X t3_q_reg:CLK 0.015988
2 t3_q_reg:CLK t7_q_reg:CLK 0.006283
3 t3_q_reg:CLK t0_q_reg:CLK 0.012342
4 t3_q_reg:CLK t4_q_reg:CLK 0.025133
5 t4_q_reg:CLK t8_q_reg:CLK 0.006283
6 t4_q_reg:CLK t1_q_reg:CLK 0.012342
7 t4_q_reg:CLK t5_q_reg:CLK 0.025133
8 t5_q_reg:CLK t2_q_reg:CLK 0.012342
9 t5_q_reg:CLK t6_q_reg:CLK 0.025133
*END

*D_NET d0 0.007045
*CONN
*P d0 I
*I t4_q_reg:D I
*I t3_q_reg:D I
*I t2_q_reg:D I
*I t1_q_reg:D I
*I t0_q_reg:D I
*CAP
1 d0 0.000334
2 t4_q_reg:D 0.001594
3 t3_q_reg:D 0.001928
4 t2_q_reg:D 0.001048
5 t1_q_reg:D 0.001594
6 t0_q_reg:D 0.000546
*RES
1 d0 t3_q_reg:D 0.007999
2 t3_q_reg:D t0_q_reg:D 0.013090
3 t3_q_reg:D t4_q_reg:D 0.025133
4 t4_q_reg:D t1_q_reg:D 0.013090
5 t1_q_reg:D t2_q_reg:D 0.025133
*END

*D_NET d1 0.007547
*CONN
*P d1 I
*I t8_q_reg:D I
*I t7_q_reg:D I
*I t6_q_reg:D I
*I t5_q_reg:D I
*CAP
1 d1 0.000398
2 t8_q_reg:D 0.002328
3 t7_q_reg:D 0.001446
4 t6_q_reg:D 0.001048
5 t5_q_reg:D 0.002328
*RES
1 d1 t7_q_reg:D 0.009532
2 t7_q_reg:D t8_q_reg:D 0.025133
3 t8_q_reg:D t5_q_reg:D 0.030668
4 t5_q_reg:D t6_q_reg:D 0.025133
*END

*D_NET hi_n 0.001733
*CONN
*I u_hi:L_HI O
*I spare_inv_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_hi:L_HI 0.000220
2 spare_inv_0:A 0.000188
3 spare_and_1:B 0.000529
4 spare_and_1:A 0.000117
5 spare_and_0:B 0.000562
6 spare_and_0:A 0.000117
*RES
1 u_hi:L_HI spare_and_0:B 0.005269
2 spare_and_0:B spare_and_0:A 0.002810
3 spare_and_0:B spare_and_1:B 0.005386
4 spare_and_1:B spare_and_1:A 0.002810
5 spare_and_1:B spare_inv_0:A 0.004497
*END

*D_NET rst_n 0.010890
*CONN
*P rst_n I
*I t8_q_reg:RESET_B I
*I t7_q_reg:RESET_B I
*I t6_q_reg:RESET_B I
*I t5_q_reg:RESET_B I
*I t4_q_reg:RESET_B I
*I t3_q_reg:RESET_B I
*I t2_q_reg:RESET_B I
*I t1_q_reg:RESET_B I
*I t0_q_reg:RESET_B I
*CAP
1 rst_n 0.000240
2 t8_q_reg:RESET_B 0.000271
3 t7_q_reg:RESET_B 0.000271
4 t6_q_reg:RESET_B 0.001048
5 t5_q_reg:RESET_B 0.002602
6 t4_q_reg:RESET_B 0.002874
7 t3_q_reg:RESET_B 0.002065
8 t2_q_reg:RESET_B 0.000506
9 t1_q_reg:RESET_B 0.000506
10 t0_q_reg:RESET_B 0.000506
*RES
1 rst_n t3_q_reg:RESET_B 0.005760
2 t3_q_reg:RESET_B t7_q_reg:RESET_B 0.006498
3 t3_q_reg:RESET_B t0_q_reg:RESET_B 0.012127
4 t3_q_reg:RESET_B t4_q_reg:RESET_B 0.025133
5 t4_q_reg:RESET_B t8_q_reg:RESET_B 0.006498
6 t4_q_reg:RESET_B t1_q_reg:RESET_B 0.012127
7 t4_q_reg:RESET_B t5_q_reg:RESET_B 0.025133
8 t5_q_reg:RESET_B t2_q_reg:RESET_B 0.012127
9 t5_q_reg:RESET_B t6_q_reg:RESET_B 0.025133
*END

*D_NET t0_out 0.006847
*CONN
*I t0_q_reg:Q O
*P t0_out O
*CAP
1 t0_q_reg:Q 0.003424
2 t0_out 0.003424
*RES
1 t0_q_reg:Q t0_out 0.082079
*END

*D_NET t1_out 0.004523
*CONN
*I t1_q_reg:Q O
*P t1_out O
*CAP
1 t1_q_reg:Q 0.002261
2 t1_out 0.002261
*RES
1 t1_q_reg:Q t1_out 0.054216
*END

*D_NET t2_out 0.002721
*CONN
*I t2_q_reg:Q O
*P t2_out O
*CAP
1 t2_q_reg:Q 0.001361
2 t2_out 0.001361
*RES
1 t2_q_reg:Q t2_out 0.032617
*END

*D_NET t3_out 0.007223
*CONN
*I t3_q_reg:Q O
*P t3_out O
*CAP
1 t3_q_reg:Q 0.003612
2 t3_out 0.003612
*RES
1 t3_q_reg:Q t3_out 0.086586
*END

*D_NET t4_out 0.005421
*CONN
*I t4_q_reg:Q O
*P t4_out O
*CAP
1 t4_q_reg:Q 0.002711
2 t4_out 0.002711
*RES
1 t4_q_reg:Q t4_out 0.064987
*END

*D_NET t5_out 0.003620
*CONN
*I t5_q_reg:Q O
*P t5_out O
*CAP
1 t5_q_reg:Q 0.001810
2 t5_out 0.001810
*RES
1 t5_q_reg:Q t5_out 0.043389
*END

*D_NET t6_out 0.001818
*CONN
*I t6_q_reg:Q O
*P t6_out O
*CAP
1 t6_q_reg:Q 0.000909
2 t6_out 0.000909
*RES
1 t6_q_reg:Q t6_out 0.021790
*END

*D_NET t7_out 0.007582
*CONN
*I t7_q_reg:Q O
*P t7_out O
*CAP
1 t7_q_reg:Q 0.003791
2 t7_out 0.003791
*RES
1 t7_q_reg:Q t7_out 0.090887
*END

*D_NET t8_out 0.001141
*CONN
*I t8_q_reg:Q O
*P t8_out O
*CAP
1 t8_q_reg:Q 0.000570
2 t8_out 0.000570
*RES
1 t8_q_reg:Q t8_out 0.013674
*END

