*SPEF "IEEE 1481-1998"
*DESIGN "r5_spare_flop"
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

*D_NET a_in 0.003420
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001710
2 a_q_reg:D 0.001710
*RES
1 a_in a_q_reg:D 0.041034
*END

*D_NET a_q 0.003289
*CONN
*I a_q_reg:Q O
*I u_flag_a:A I
*CAP
1 a_q_reg:Q 0.001644
2 u_flag_a:A 0.001644
*RES
1 a_q_reg:Q u_flag_a:A 0.039467
*END

*D_NET b_in 0.006874
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.003437
2 b_q_reg:D 0.003437
*RES
1 b_in b_q_reg:D 0.082485
*END

*D_NET b_q 0.001009
*CONN
*I b_q_reg:Q O
*I u_flag_b:A I
*CAP
1 b_q_reg:Q 0.000504
2 u_flag_b:A 0.000504
*RES
1 b_q_reg:Q u_flag_b:A 0.012107
*END

*D_NET clk 0.000587
*CONN
*P clk I
*I u_ckbuf_0:A I
*CAP
1 clk 0.000293
2 u_ckbuf_0:A 0.000293
*RES
1 clk u_ckbuf_0:A 0.007039
*END

*D_NET clk_l0 0.009977
*CONN
*I u_ckbuf_0:X O
*I spare_ff_1:CLK I
*I spare_ff_0:CLK I
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001272
2 spare_ff_1:CLK 0.001174
3 spare_ff_0:CLK 0.001174
4 b_q_reg:CLK 0.002542
5 a_q_reg:CLK 0.003814
*RES
1 u_ckbuf_0:X a_q_reg:CLK 0.030529
2 a_q_reg:CLK spare_ff_0:CLK 0.028181
3 a_q_reg:CLK b_q_reg:CLK 0.032832
4 b_q_reg:CLK spare_ff_1:CLK 0.028181
*END

*D_NET flag_a 0.003507
*CONN
*I u_flag_a:X O
*P flag_a O
*CAP
1 u_flag_a:X 0.001754
2 flag_a 0.001754
*RES
1 u_flag_a:X flag_a 0.042089
*END

*D_NET flag_b 0.003500
*CONN
*I u_flag_b:X O
*P flag_b O
*CAP
1 u_flag_b:X 0.001750
2 flag_b 0.001750
*RES
1 u_flag_b:X flag_b 0.041998
*END

*D_NET rst_l0 0.003910
*CONN
*I u_rstbuf_0:X O
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 u_rstbuf_0:X 0.000587
2 b_q_reg:RESET_B 0.001368
3 a_q_reg:RESET_B 0.001955
*RES
1 u_rstbuf_0:X a_q_reg:RESET_B 0.014090
2 a_q_reg:RESET_B b_q_reg:RESET_B 0.032832
*END

*D_NET rst_n 0.001774
*CONN
*P rst_n I
*I u_rstbuf_0:A I
*CAP
1 rst_n 0.000887
2 u_rstbuf_0:A 0.000887
*RES
1 rst_n u_rstbuf_0:A 0.021289
*END

*D_NET spare_hi 0.003535
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_1:RESET_B I
*I spare_ff_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000399
2 spare_ff_1:RESET_B 0.001368
3 spare_ff_0:RESET_B 0.001767
*RES
1 u_spare_hi:L_HI spare_ff_0:RESET_B 0.009587
2 spare_ff_0:RESET_B spare_ff_1:RESET_B 0.032832
*END

*D_NET spare_lo 0.006264
*CONN
*I u_spare_lo:L_LO O
*I spare_or_0:B I
*I spare_or_0:A I
*I spare_nand_1:B I
*I spare_nand_1:A I
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_inv_0:A I
*I spare_ff_1:D I
*I spare_ff_0:D I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000874
2 spare_or_0:B 0.000523
3 spare_or_0:A 0.000295
4 spare_nand_1:B 0.000228
5 spare_nand_1:A 0.000227
6 spare_nand_0:B 0.000318
7 spare_nand_0:A 0.000228
8 spare_inv_0:A 0.000359
9 spare_ff_1:D 0.001285
10 spare_ff_0:D 0.000419
11 spare_buf_0:A 0.001508
*RES
1 u_spare_lo:L_LO spare_ff_0:D 0.010055
2 u_spare_lo:L_LO spare_or_0:B 0.010927
3 spare_or_0:B spare_or_0:A 0.001624
4 spare_or_0:A spare_nand_0:B 0.005443
5 spare_nand_0:B spare_nand_0:A 0.002189
6 spare_nand_0:A spare_nand_1:B 0.003283
7 spare_nand_1:B spare_nand_1:A 0.002189
8 spare_nand_1:A spare_inv_0:A 0.003266
9 spare_inv_0:A spare_buf_0:A 0.005347
10 spare_buf_0:A spare_ff_1:D 0.030848
*END

