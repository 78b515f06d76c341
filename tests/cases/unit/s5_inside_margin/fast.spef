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

*D_NET a_in 0.002059
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001029
2 a_q_reg:D 0.001029
*RES
1 a_in a_q_reg:D 0.024679
*END

*D_NET a_q 0.001108
*CONN
*I a_q_reg:Q O
*I u_inv_a:A I
*I u_buf_a:A I
*CAP
1 a_q_reg:Q 0.000258
2 u_inv_a:A 0.000554
3 u_buf_a:A 0.000296
*RES
1 a_q_reg:Q u_inv_a:A 0.006180
2 u_inv_a:A u_buf_a:A 0.007097
*END

*D_NET a_qb 0.000764
*CONN
*I u_buf_a:X O
*I a_use_q_reg:D I
*CAP
1 u_buf_a:X 0.000382
2 a_use_q_reg:D 0.000382
*RES
1 u_buf_a:X a_use_q_reg:D 0.009158
*END

*D_NET a_use 0.003406
*CONN
*I a_use_q_reg:Q O
*P a_use O
*CAP
1 a_use_q_reg:Q 0.001703
2 a_use 0.001703
*RES
1 a_use_q_reg:Q a_use 0.040827
*END

*D_NET c_in 0.001469
*CONN
*P c_in I
*I c_q_reg:D I
*CAP
1 c_in 0.000735
2 c_q_reg:D 0.000735
*RES
1 c_in c_q_reg:D 0.017611
*END

*D_NET c_q 0.000454
*CONN
*I c_q_reg:Q O
*I u_buf_z:A I
*CAP
1 c_q_reg:Q 0.000227
2 u_buf_z:A 0.000227
*RES
1 c_q_reg:Q u_buf_z:A 0.005442
*END

*D_NET clk 0.000482
*CONN
*P clk I
*I u_ckbuf_0:A I
*CAP
1 clk 0.000241
2 u_ckbuf_0:A 0.000241
*RES
1 clk u_ckbuf_0:A 0.005774
*END

*D_NET clk_l0 0.006039
*CONN
*I u_ckbuf_0:X O
*I c_q_reg:CLK I
*I a_use_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 c_q_reg:CLK 0.002349
3 a_use_q_reg:CLK 0.001760
4 a_q_reg:CLK 0.001260
*RES
1 u_ckbuf_0:X a_q_reg:CLK 0.016063
2 a_q_reg:CLK c_q_reg:CLK 0.014137
3 c_q_reg:CLK a_use_q_reg:CLK 0.042187
*END

*D_NET rst_n 0.006413
*CONN
*P rst_n I
*I c_q_reg:RESET_B I
*I a_use_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.000848
2 c_q_reg:RESET_B 0.003207
3 a_use_q_reg:RESET_B 0.001769
4 a_q_reg:RESET_B 0.000590
*RES
1 rst_n c_q_reg:RESET_B 0.020336
2 c_q_reg:RESET_B a_q_reg:RESET_B 0.014137
3 c_q_reg:RESET_B a_use_q_reg:RESET_B 0.042402
*END

*D_NET s_out 0.005839
*CONN
*I u_inv_a:Y O
*P s_out O
*CAP
1 u_inv_a:Y 0.002920
2 s_out 0.002920
*RES
1 u_inv_a:Y s_out 0.069999
*END

*D_NET spare_lo 0.001689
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
1 u_spare_lo:L_LO 0.000170
2 spare_or_0:B 0.000056
3 spare_or_0:A 0.000257
4 spare_nand_0:B 0.000257
5 spare_nand_0:A 0.000187
6 spare_nand2b_0:B 0.000231
7 spare_nand2b_0:A_N 0.000219
8 spare_inv_0:A 0.000313
*RES
1 u_spare_lo:L_LO spare_nand2b_0:A_N 0.004081
2 spare_nand2b_0:A_N spare_nand2b_0:B 0.001169
3 spare_nand2b_0:B spare_nand_0:B 0.004366
4 spare_nand_0:B spare_nand_0:A 0.001795
5 spare_nand_0:A spare_inv_0:A 0.002679
6 spare_inv_0:A spare_or_0:A 0.004825
7 spare_or_0:A spare_or_0:B 0.001332
*END

*D_NET z 0.005875
*CONN
*I u_buf_z:X O
*P z O
*CAP
1 u_buf_z:X 0.002937
2 z 0.002937
*RES
1 u_buf_z:X z 0.070424
*END

