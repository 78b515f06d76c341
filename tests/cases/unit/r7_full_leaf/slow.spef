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

*D_NET clk 0.009932
*CONN
*P clk I
*I u_ckbuf_1:A I
*I u_ckbuf_0:A I
*CAP
1 clk 0.003278
2 u_ckbuf_1:A 0.001688
3 u_ckbuf_0:A 0.004966
*RES
1 clk u_ckbuf_0:A 0.078666
2 u_ckbuf_0:A u_ckbuf_1:A 0.040516
*END

*D_NET clk_l0 0.011759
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
1 u_ckbuf_0:X 0.000453
2 s_q_reg_7_:CLK 0.001676
3 s_q_reg_6_:CLK 0.003406
4 s_q_reg_5_:CLK 0.002953
5 s_q_reg_4_:CLK 0.001676
6 s_q_reg_3_:CLK 0.000399
7 s_q_reg_2_:CLK 0.000399
8 s_q_reg_1_:CLK 0.000399
9 s_q_reg_0_:CLK 0.000399
*RES
1 u_ckbuf_0:X s_q_reg_6_:CLK 0.010876
2 s_q_reg_6_:CLK s_q_reg_1_:CLK 0.009576
3 s_q_reg_6_:CLK s_q_reg_7_:CLK 0.030643
4 s_q_reg_7_:CLK s_q_reg_0_:CLK 0.009576
5 s_q_reg_6_:CLK s_q_reg_5_:CLK 0.030643
6 s_q_reg_5_:CLK s_q_reg_2_:CLK 0.009576
7 s_q_reg_5_:CLK s_q_reg_4_:CLK 0.030643
8 s_q_reg_4_:CLK s_q_reg_3_:CLK 0.009576
*END

*D_NET clk_l1 0.001169
*CONN
*I u_ckbuf_1:X O
*I spare_ff_0:CLK I
*CAP
1 u_ckbuf_1:X 0.000584
2 spare_ff_0:CLK 0.000584
*RES
1 u_ckbuf_1:X spare_ff_0:CLK 0.014022
*END

*D_NET din 0.001071
*CONN
*P din I
*I s_q_reg_0_:D I
*CAP
1 din 0.000536
2 s_q_reg_0_:D 0.000536
*RES
1 din s_q_reg_0_:D 0.012854
*END

*D_NET flag 0.000775
*CONN
*I u_flag:X O
*P flag O
*CAP
1 u_flag:X 0.000388
2 flag 0.000388
*RES
1 u_flag:X flag 0.009302
*END

*D_NET rst_l0 0.012414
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
1 u_rstbuf_0:X 0.002101
2 s_q_reg_7_:RESET_B 0.001665
3 s_q_reg_6_:RESET_B 0.002757
4 s_q_reg_5_:RESET_B 0.002673
5 s_q_reg_4_:RESET_B 0.001665
6 s_q_reg_3_:RESET_B 0.000388
7 s_q_reg_2_:RESET_B 0.000388
8 s_q_reg_1_:RESET_B 0.000388
9 s_q_reg_0_:RESET_B 0.000388
*RES
1 u_rstbuf_0:X s_q_reg_5_:RESET_B 0.024202
2 s_q_reg_5_:RESET_B s_q_reg_2_:RESET_B 0.009314
3 u_rstbuf_0:X s_q_reg_6_:RESET_B 0.026220
4 s_q_reg_6_:RESET_B s_q_reg_1_:RESET_B 0.009314
5 s_q_reg_5_:RESET_B s_q_reg_4_:RESET_B 0.030643
6 s_q_reg_4_:RESET_B s_q_reg_3_:RESET_B 0.009314
7 s_q_reg_6_:RESET_B s_q_reg_7_:RESET_B 0.030643
8 s_q_reg_7_:RESET_B s_q_reg_0_:RESET_B 0.009314
*END

*D_NET rst_n 0.013036
*CONN
*P rst_n I
*I u_rstbuf_0:A I
*CAP
1 rst_n 0.006518
2 u_rstbuf_0:A 0.006518
*RES
1 rst_n u_rstbuf_0:A 0.156437
*END

*D_NET s_q[0] 0.000477
*CONN
*I s_q_reg_0_:Q O
*I s_q_reg_1_:D I
*CAP
1 s_q_reg_0_:Q 0.000238
2 s_q_reg_1_:D 0.000238
*RES
1 s_q_reg_0_:Q s_q_reg_1_:D 0.005723
*END

*D_NET s_q[1] 0.000477
*CONN
*I s_q_reg_1_:Q O
*I s_q_reg_2_:D I
*CAP
1 s_q_reg_1_:Q 0.000238
2 s_q_reg_2_:D 0.000238
*RES
1 s_q_reg_1_:Q s_q_reg_2_:D 0.005723
*END

*D_NET s_q[2] 0.000477
*CONN
*I s_q_reg_2_:Q O
*I s_q_reg_3_:D I
*CAP
1 s_q_reg_2_:Q 0.000238
2 s_q_reg_3_:D 0.000238
*RES
1 s_q_reg_2_:Q s_q_reg_3_:D 0.005723
*END

*D_NET s_q[3] 0.002951
*CONN
*I s_q_reg_3_:Q O
*I s_q_reg_4_:D I
*CAP
1 s_q_reg_3_:Q 0.001475
2 s_q_reg_4_:D 0.001475
*RES
1 s_q_reg_3_:Q s_q_reg_4_:D 0.035408
*END

*D_NET s_q[4] 0.005065
*CONN
*I s_q_reg_4_:Q O
*I s_q_reg_5_:D I
*CAP
1 s_q_reg_4_:Q 0.002533
2 s_q_reg_5_:D 0.002533
*RES
1 s_q_reg_4_:Q s_q_reg_5_:D 0.060785
*END

*D_NET s_q[5] 0.005065
*CONN
*I s_q_reg_5_:Q O
*I s_q_reg_6_:D I
*CAP
1 s_q_reg_5_:Q 0.002533
2 s_q_reg_6_:D 0.002533
*RES
1 s_q_reg_5_:Q s_q_reg_6_:D 0.060785
*END

*D_NET s_q[6] 0.005065
*CONN
*I s_q_reg_6_:Q O
*I s_q_reg_7_:D I
*CAP
1 s_q_reg_6_:Q 0.002533
2 s_q_reg_7_:D 0.002533
*RES
1 s_q_reg_6_:Q s_q_reg_7_:D 0.060785
*END

*D_NET s_q[7] 0.002932
*CONN
*I s_q_reg_7_:Q O
*I u_flag:A I
*CAP
1 s_q_reg_7_:Q 0.001466
2 u_flag:A 0.001466
*RES
1 s_q_reg_7_:Q u_flag:A 0.035180
*END

*D_NET spare_hi 0.000799
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000399
2 spare_ff_0:RESET_B 0.000399
*RES
1 u_spare_hi:L_HI spare_ff_0:RESET_B 0.009587
*END

*D_NET spare_lo 0.004655
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_ff_0:D I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000896
2 spare_nand_0:B 0.000091
3 spare_nand_0:A 0.000568
4 spare_ff_0:D 0.001759
5 spare_buf_0:A 0.001340
*RES
1 u_spare_lo:L_LO spare_ff_0:D 0.010055
2 u_spare_lo:L_LO spare_nand_0:A 0.011451
3 spare_nand_0:A spare_nand_0:B 0.002189
4 spare_ff_0:D spare_buf_0:A 0.032171
*END

