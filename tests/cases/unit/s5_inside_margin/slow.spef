*SPEF "IEEE 1481-1998"
*DESIGN "s5_inside_margin"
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

*D_NET a_in 0.002508
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001254
2 a_q_reg:D 0.001254
*RES
1 a_in a_q_reg:D 0.030090
*END

*D_NET a_q 0.001349
*CONN
*I a_q_reg:Q O
*I u_inv_a:A I
*I u_buf_a:A I
*CAP
1 a_q_reg:Q 0.000314
2 u_inv_a:A 0.000675
3 u_buf_a:A 0.000361
*RES
1 a_q_reg:Q u_inv_a:A 0.007535
2 u_inv_a:A u_buf_a:A 0.008653
*END

*D_NET a_qb 0.000931
*CONN
*I u_buf_a:X O
*I a_use_q_reg:D I
*CAP
1 u_buf_a:X 0.000465
2 a_use_q_reg:D 0.000465
*RES
1 u_buf_a:X a_use_q_reg:D 0.011166
*END

*D_NET a_use 0.004148
*CONN
*I a_use_q_reg:Q O
*P a_use O
*CAP
1 a_use_q_reg:Q 0.002074
2 a_use 0.002074
*RES
1 a_use_q_reg:Q a_use 0.049778
*END

*D_NET c_in 0.001789
*CONN
*P c_in I
*I c_q_reg:D I
*CAP
1 c_in 0.000895
2 c_q_reg:D 0.000895
*RES
1 c_in c_q_reg:D 0.021472
*END

*D_NET c_q 0.000553
*CONN
*I c_q_reg:Q O
*I u_buf_z:A I
*CAP
1 c_q_reg:Q 0.000276
2 u_buf_z:A 0.000276
*RES
1 c_q_reg:Q u_buf_z:A 0.006635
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

*D_NET clk_l0 0.007355
*CONN
*I u_ckbuf_0:X O
*I c_q_reg:CLK I
*I a_use_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 c_q_reg:CLK 0.002861
3 a_use_q_reg:CLK 0.002143
4 a_q_reg:CLK 0.001534
*RES
1 u_ckbuf_0:X a_q_reg:CLK 0.019585
2 a_q_reg:CLK c_q_reg:CLK 0.017237
3 c_q_reg:CLK a_use_q_reg:CLK 0.051437
*END

*D_NET rst_n 0.007811
*CONN
*P rst_n I
*I c_q_reg:RESET_B I
*I a_use_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.001033
2 c_q_reg:RESET_B 0.003905
3 a_use_q_reg:RESET_B 0.002154
4 a_q_reg:RESET_B 0.000718
*RES
1 rst_n c_q_reg:RESET_B 0.024795
2 c_q_reg:RESET_B a_q_reg:RESET_B 0.017237
3 c_q_reg:RESET_B a_use_q_reg:RESET_B 0.051699
*END

*D_NET s_out 0.007112
*CONN
*I u_inv_a:Y O
*P s_out O
*CAP
1 u_inv_a:Y 0.003556
2 s_out 0.003556
*RES
1 u_inv_a:Y s_out 0.085346
*END

*D_NET spare_lo 0.002057
*CONN
*I u_spare_lo:L_LO O
*I spare_or_0:B I
*I spare_or_0:A I
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_nand2b_0:B I
*I spare_nand2b_0:A_N I
*I spare_inv_0:A I
*CAP
1 u_spare_lo:L_LO 0.000207
2 spare_or_0:B 0.000068
3 spare_or_0:A 0.000313
4 spare_nand_0:B 0.000313
5 spare_nand_0:A 0.000227
6 spare_nand2b_0:B 0.000281
7 spare_nand2b_0:A_N 0.000267
8 spare_inv_0:A 0.000381
*RES
1 u_spare_lo:L_LO spare_nand2b_0:A_N 0.004976
2 spare_nand2b_0:A_N spare_nand2b_0:B 0.001425
3 spare_nand2b_0:B spare_nand_0:B 0.005324
4 spare_nand_0:B spare_nand_0:A 0.002189
5 spare_nand_0:A spare_inv_0:A 0.003266
6 spare_inv_0:A spare_or_0:A 0.005882
7 spare_or_0:A spare_or_0:B 0.001624
*END

*D_NET z 0.007155
*CONN
*I u_buf_z:X O
*P z O
*CAP
1 u_buf_z:X 0.003578
2 z 0.003578
*RES
1 u_buf_z:X z 0.085865
*END

