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

*D_NET clk 0.000222
*CONN
*P clk I
*I u_ckbuf_0:A I
*CAP
1 clk 0.000111
2 u_ckbuf_0:A 0.000111
*RES
1 clk u_ckbuf_0:A 0.002662
*END

*D_NET clk_l0 0.014324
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
1 u_ckbuf_0:X 0.000812
2 t8_q_reg:CLK 0.000319
3 t7_q_reg:CLK 0.000319
4 t6_q_reg:CLK 0.001277
5 t5_q_reg:CLK 0.003181
6 t4_q_reg:CLK 0.003500
7 t3_q_reg:CLK 0.003035
8 t2_q_reg:CLK 0.000627
9 t1_q_reg:CLK 0.000627
10 t0_q_reg:CLK 0.000627
*RES
1 u_ckbuf_0:X t3_q_reg:CLK 0.019494
2 t3_q_reg:CLK t7_q_reg:CLK 0.007661
3 t3_q_reg:CLK t0_q_reg:CLK 0.015048
4 t3_q_reg:CLK t4_q_reg:CLK 0.030643
5 t4_q_reg:CLK t8_q_reg:CLK 0.007661
6 t4_q_reg:CLK t1_q_reg:CLK 0.015048
7 t4_q_reg:CLK t5_q_reg:CLK 0.030643
8 t5_q_reg:CLK t2_q_reg:CLK 0.015048
9 t5_q_reg:CLK t6_q_reg:CLK 0.030643
*END

*D_NET d0 0.008580
*CONN
*P d0 I
*I t4_q_reg:D I
*I t3_q_reg:D I
*I t2_q_reg:D I
*I t1_q_reg:D I
*I t0_q_reg:D I
*CAP
1 d0 0.000406
2 t4_q_reg:D 0.001942
3 t3_q_reg:D 0.002348
4 t2_q_reg:D 0.001277
5 t1_q_reg:D 0.001942
6 t0_q_reg:D 0.000665
*RES
1 d0 t3_q_reg:D 0.009753
2 t3_q_reg:D t0_q_reg:D 0.015960
3 t3_q_reg:D t4_q_reg:D 0.030643
4 t4_q_reg:D t1_q_reg:D 0.015960
5 t1_q_reg:D t2_q_reg:D 0.030643
*END

*D_NET d1 0.009192
*CONN
*P d1 I
*I t8_q_reg:D I
*I t7_q_reg:D I
*I t6_q_reg:D I
*I t5_q_reg:D I
*CAP
1 d1 0.000484
2 t8_q_reg:D 0.002835
3 t7_q_reg:D 0.001761
4 t6_q_reg:D 0.001277
5 t5_q_reg:D 0.002835
*RES
1 d1 t7_q_reg:D 0.011622
2 t7_q_reg:D t8_q_reg:D 0.030643
3 t8_q_reg:D t5_q_reg:D 0.037392
4 t5_q_reg:D t6_q_reg:D 0.030643
*END

*D_NET hi_n 0.002110
*CONN
*I u_hi:L_HI O
*I spare_inv_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_hi:L_HI 0.000268
2 spare_inv_0:A 0.000228
3 spare_and_1:B 0.000645
4 spare_and_1:A 0.000143
5 spare_and_0:B 0.000684
6 spare_and_0:A 0.000143
*RES
1 u_hi:L_HI spare_and_0:B 0.006424
2 spare_and_0:B spare_and_0:A 0.003426
3 spare_and_0:B spare_and_1:B 0.006566
4 spare_and_1:B spare_and_1:A 0.003426
5 spare_and_1:B spare_inv_0:A 0.005483
*END

*D_NET rst_n 0.013263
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
1 rst_n 0.000293
2 t8_q_reg:RESET_B 0.000330
3 t7_q_reg:RESET_B 0.000330
4 t6_q_reg:RESET_B 0.001277
5 t5_q_reg:RESET_B 0.003170
6 t4_q_reg:RESET_B 0.003500
7 t3_q_reg:RESET_B 0.002516
8 t2_q_reg:RESET_B 0.000616
9 t1_q_reg:RESET_B 0.000616
10 t0_q_reg:RESET_B 0.000616
*RES
1 rst_n t3_q_reg:RESET_B 0.007022
2 t3_q_reg:RESET_B t7_q_reg:RESET_B 0.007923
3 t3_q_reg:RESET_B t0_q_reg:RESET_B 0.014786
4 t3_q_reg:RESET_B t4_q_reg:RESET_B 0.030643
5 t4_q_reg:RESET_B t8_q_reg:RESET_B 0.007923
6 t4_q_reg:RESET_B t1_q_reg:RESET_B 0.014786
7 t4_q_reg:RESET_B t5_q_reg:RESET_B 0.030643
8 t5_q_reg:RESET_B t2_q_reg:RESET_B 0.014786
9 t5_q_reg:RESET_B t6_q_reg:RESET_B 0.030643
*END

*D_NET t0_out 0.008340
*CONN
*I t0_q_reg:Q O
*P t0_out O
*CAP
1 t0_q_reg:Q 0.004170
2 t0_out 0.004170
*RES
1 t0_q_reg:Q t0_out 0.100075
*END

*D_NET t1_out 0.005509
*CONN
*I t1_q_reg:Q O
*P t1_out O
*CAP
1 t1_q_reg:Q 0.002754
2 t1_out 0.002754
*RES
1 t1_q_reg:Q t1_out 0.066103
*END

*D_NET t2_out 0.003314
*CONN
*I t2_q_reg:Q O
*P t2_out O
*CAP
1 t2_q_reg:Q 0.001657
2 t2_out 0.001657
*RES
1 t2_q_reg:Q t2_out 0.039769
*END

*D_NET t3_out 0.008797
*CONN
*I t3_q_reg:Q O
*P t3_out O
*CAP
1 t3_q_reg:Q 0.004399
2 t3_out 0.004399
*RES
1 t3_q_reg:Q t3_out 0.105570
*END

*D_NET t4_out 0.006603
*CONN
*I t4_q_reg:Q O
*P t4_out O
*CAP
1 t4_q_reg:Q 0.003301
2 t4_out 0.003301
*RES
1 t4_q_reg:Q t4_out 0.079236
*END

*D_NET t5_out 0.004408
*CONN
*I t5_q_reg:Q O
*P t5_out O
*CAP
1 t5_q_reg:Q 0.002204
2 t5_out 0.002204
*RES
1 t5_q_reg:Q t5_out 0.052902
*END

*D_NET t6_out 0.002214
*CONN
*I t6_q_reg:Q O
*P t6_out O
*CAP
1 t6_q_reg:Q 0.001107
2 t6_out 0.001107
*RES
1 t6_q_reg:Q t6_out 0.026568
*END

*D_NET t7_out 0.009234
*CONN
*I t7_q_reg:Q O
*P t7_out O
*CAP
1 t7_q_reg:Q 0.004617
2 t7_out 0.004617
*RES
1 t7_q_reg:Q t7_out 0.110814
*END

*D_NET t8_out 0.001389
*CONN
*I t8_q_reg:Q O
*P t8_out O
*CAP
1 t8_q_reg:Q 0.000695
2 t8_out 0.000695
*RES
1 t8_q_reg:Q t8_out 0.016672
*END

