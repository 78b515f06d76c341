*SPEF "IEEE 1481-1998"
*DESIGN "r7_full_leaf"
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

*D_NET clk 0.008155
*CONN
*P clk I
*I u_ckbuf_1:A I
*I u_ckbuf_0:A I
*CAP
1 clk 0.002691
2 u_ckbuf_1:A 0.001386
3 u_ckbuf_0:A 0.004077
*RES
1 clk u_ckbuf_0:A 0.064520
2 u_ckbuf_0:A u_ckbuf_1:A 0.033230
*END

*D_NET clk_l0 0.009655
*CONN
*I u_ckbuf_0:X O
*I s_q_reg_7_:CLK I
*I s_q_reg_6_:CLK I
*I s_q_reg_5_:CLK I
*I s_q_reg_4_:CLK I
*I s_q_reg_3_:CLK I
*I s_q_reg_2_:CLK I
*I s_q_reg_1_:CLK I
*I s_q_reg_0_:CLK I
*CAP
1 u_ckbuf_0:X 0.000372
2 s_q_reg_7_:CLK 0.001376
3 s_q_reg_6_:CLK 0.002796
4 s_q_reg_5_:CLK 0.002424
5 s_q_reg_4_:CLK 0.001376
6 s_q_reg_3_:CLK 0.000328
7 s_q_reg_2_:CLK 0.000328
8 s_q_reg_1_:CLK 0.000328
9 s_q_reg_0_:CLK 0.000328
*RES
1 u_ckbuf_0:X s_q_reg_6_:CLK 0.008920
2 s_q_reg_6_:CLK s_q_reg_1_:CLK 0.007854
3 s_q_reg_6_:CLK s_q_reg_7_:CLK 0.025133
4 s_q_reg_7_:CLK s_q_reg_0_:CLK 0.007854
5 s_q_reg_6_:CLK s_q_reg_5_:CLK 0.025133
6 s_q_reg_5_:CLK s_q_reg_2_:CLK 0.007854
7 s_q_reg_5_:CLK s_q_reg_4_:CLK 0.025133
8 s_q_reg_4_:CLK s_q_reg_3_:CLK 0.007854
*END

*D_NET clk_l1 0.000959
*CONN
*I u_ckbuf_1:X O
*I spare_ff_0:CLK I
*CAP
1 u_ckbuf_1:X 0.000480
2 spare_ff_0:CLK 0.000480
*RES
1 u_ckbuf_1:X spare_ff_0:CLK 0.011500
*END

*D_NET din 0.000879
*CONN
*P din I
*I s_q_reg_0_:D I
*CAP
1 din 0.000440
2 s_q_reg_0_:D 0.000440
*RES
1 din s_q_reg_0_:D 0.010542
*END

*D_NET flag 0.000636
*CONN
*I u_flag:X O
*P flag O
*CAP
1 u_flag:X 0.000318
2 flag 0.000318
*RES
1 u_flag:X flag 0.007630
*END

*D_NET rst_l0 0.010192
*CONN
*I u_rstbuf_0:X O
*I s_q_reg_7_:RESET_B I
*I s_q_reg_6_:RESET_B I
*I s_q_reg_5_:RESET_B I
*I s_q_reg_4_:RESET_B I
*I s_q_reg_3_:RESET_B I
*I s_q_reg_2_:RESET_B I
*I s_q_reg_1_:RESET_B I
*I s_q_reg_0_:RESET_B I
*CAP
1 u_rstbuf_0:X 0.001725
2 s_q_reg_7_:RESET_B 0.001367
3 s_q_reg_6_:RESET_B 0.002264
4 s_q_reg_5_:RESET_B 0.002195
5 s_q_reg_4_:RESET_B 0.001367
6 s_q_reg_3_:RESET_B 0.000319
7 s_q_reg_2_:RESET_B 0.000319
8 s_q_reg_1_:RESET_B 0.000319
9 s_q_reg_0_:RESET_B 0.000319
*RES
1 u_rstbuf_0:X s_q_reg_5_:RESET_B 0.019850
2 s_q_reg_5_:RESET_B s_q_reg_2_:RESET_B 0.007639
3 u_rstbuf_0:X s_q_reg_6_:RESET_B 0.021505
4 s_q_reg_6_:RESET_B s_q_reg_1_:RESET_B 0.007639
5 s_q_reg_5_:RESET_B s_q_reg_4_:RESET_B 0.025133
6 s_q_reg_4_:RESET_B s_q_reg_3_:RESET_B 0.007639
7 s_q_reg_6_:RESET_B s_q_reg_7_:RESET_B 0.025133
8 s_q_reg_7_:RESET_B s_q_reg_0_:RESET_B 0.007639
*END

*D_NET rst_n 0.010704
*CONN
*P rst_n I
*I u_rstbuf_0:A I
*CAP
1 rst_n 0.005352
2 u_rstbuf_0:A 0.005352
*RES
1 rst_n u_rstbuf_0:A 0.128305
*END

*D_NET s_q[0] 0.000392
*CONN
*I s_q_reg_0_:Q O
*I s_q_reg_1_:D I
*CAP
1 s_q_reg_0_:Q 0.000196
2 s_q_reg_1_:D 0.000196
*RES
1 s_q_reg_0_:Q s_q_reg_1_:D 0.004694
*END

*D_NET s_q[1] 0.000392
*CONN
*I s_q_reg_1_:Q O
*I s_q_reg_2_:D I
*CAP
1 s_q_reg_1_:Q 0.000196
2 s_q_reg_2_:D 0.000196
*RES
1 s_q_reg_1_:Q s_q_reg_2_:D 0.004694
*END

*D_NET s_q[2] 0.000392
*CONN
*I s_q_reg_2_:Q O
*I s_q_reg_3_:D I
*CAP
1 s_q_reg_2_:Q 0.000196
2 s_q_reg_3_:D 0.000196
*RES
1 s_q_reg_2_:Q s_q_reg_3_:D 0.004694
*END

*D_NET s_q[3] 0.002423
*CONN
*I s_q_reg_3_:Q O
*I s_q_reg_4_:D I
*CAP
1 s_q_reg_3_:Q 0.001211
2 s_q_reg_4_:D 0.001211
*RES
1 s_q_reg_3_:Q s_q_reg_4_:D 0.029041
*END

*D_NET s_q[4] 0.004159
*CONN
*I s_q_reg_4_:Q O
*I s_q_reg_5_:D I
*CAP
1 s_q_reg_4_:Q 0.002079
2 s_q_reg_5_:D 0.002079
*RES
1 s_q_reg_4_:Q s_q_reg_5_:D 0.049854
*END

*D_NET s_q[5] 0.004159
*CONN
*I s_q_reg_5_:Q O
*I s_q_reg_6_:D I
*CAP
1 s_q_reg_5_:Q 0.002079
2 s_q_reg_6_:D 0.002079
*RES
1 s_q_reg_5_:Q s_q_reg_6_:D 0.049854
*END

*D_NET s_q[6] 0.004159
*CONN
*I s_q_reg_6_:Q O
*I s_q_reg_7_:D I
*CAP
1 s_q_reg_6_:Q 0.002079
2 s_q_reg_7_:D 0.002079
*RES
1 s_q_reg_6_:Q s_q_reg_7_:D 0.049854
*END

*D_NET s_q[7] 0.002407
*CONN
*I s_q_reg_7_:Q O
*I u_flag:A I
*CAP
1 s_q_reg_7_:Q 0.001204
2 u_flag:A 0.001204
*RES
1 s_q_reg_7_:Q u_flag:A 0.028854
*END

*D_NET spare_hi 0.000656
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000328
2 spare_ff_0:RESET_B 0.000328
*RES
1 u_spare_hi:L_HI spare_ff_0:RESET_B 0.007863
*END

*D_NET spare_lo 0.003822
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_ff_0:D I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000736
2 spare_nand_0:B 0.000075
3 spare_nand_0:A 0.000467
4 spare_ff_0:D 0.001445
5 spare_buf_0:A 0.001101
*RES
1 u_spare_lo:L_LO spare_ff_0:D 0.008247
2 u_spare_lo:L_LO spare_nand_0:A 0.009392
3 spare_nand_0:A spare_nand_0:B 0.001795
4 spare_ff_0:D spare_buf_0:A 0.026386
*END

