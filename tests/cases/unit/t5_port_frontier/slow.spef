*SPEF "IEEE 1481-1998"
*DESIGN "t5_port_frontier"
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

*D_NET a_in 0.001226
*CONN
*P a_in I
*I u_n:A I
*CAP
1 a_in 0.000613
2 u_n:A 0.000613
*RES
1 a_in u_n:A 0.014706
*END

*D_NET b_in 0.001411
*CONN
*P b_in I
*I u_n:B I
*CAP
1 b_in 0.000706
2 u_n:B 0.000706
*RES
1 b_in u_n:B 0.016935
*END

*D_NET c_in 0.002924
*CONN
*P c_in I
*I u_m:B I
*CAP
1 c_in 0.001462
2 u_m:B 0.001462
*RES
1 c_in u_m:B 0.035089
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

*D_NET clk_l0 0.008313
*CONN
*I u_ckbuf_0:X O
*I r_q_reg:CLK I
*I h_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 r_q_reg:CLK 0.002223
3 h_q_reg:CLK 0.001117
4 en_q_reg:CLK 0.004156
*RES
1 u_ckbuf_0:X en_q_reg:CLK 0.019585
2 en_q_reg:CLK h_q_reg:CLK 0.026813
3 en_q_reg:CLK r_q_reg:CLK 0.053352
*END

*D_NET en_in 0.002867
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.001433
2 en_q_reg:D 0.001433
*RES
1 en_in en_q_reg:D 0.034399
*END

*D_NET en_out 0.004674
*CONN
*I u_en_out:X O
*P en_out O
*CAP
1 u_en_out:X 0.002337
2 en_out 0.002337
*RES
1 u_en_out:X en_out 0.056088
*END

*D_NET en_q 0.004201
*CONN
*I en_q_reg:Q O
*I u_en_out:A I
*CAP
1 en_q_reg:Q 0.002100
2 u_en_out:A 0.002100
*RES
1 en_q_reg:Q u_en_out:A 0.050411
*END

*D_NET h_in 0.001071
*CONN
*P h_in I
*I h_q_reg:D I
*CAP
1 h_in 0.000536
2 h_q_reg:D 0.000536
*RES
1 h_in h_q_reg:D 0.012854
*END

*D_NET h_out 0.004674
*CONN
*I u_h_out:X O
*P h_out O
*CAP
1 u_h_out:X 0.002337
2 h_out 0.002337
*RES
1 u_h_out:X h_out 0.056088
*END

*D_NET h_q 0.004201
*CONN
*I h_q_reg:Q O
*I u_h_out:A I
*CAP
1 h_q_reg:Q 0.002100
2 u_h_out:A 0.002100
*RES
1 h_q_reg:Q u_h_out:A 0.050411
*END

*D_NET m 0.002361
*CONN
*I u_m:X O
*I r_q_reg:D I
*CAP
1 u_m:X 0.001180
2 r_q_reg:D 0.001180
*RES
1 u_m:X r_q_reg:D 0.028329
*END

*D_NET n 0.000807
*CONN
*I u_n:X O
*I u_m:A I
*CAP
1 u_n:X 0.000403
2 u_m:A 0.000403
*RES
1 u_n:X u_m:A 0.009679
*END

*D_NET r_out 0.003956
*CONN
*I u_r_out:X O
*P r_out O
*CAP
1 u_r_out:X 0.001978
2 r_out 0.001978
*RES
1 u_r_out:X r_out 0.047470
*END

*D_NET r_q 0.000553
*CONN
*I r_q_reg:Q O
*I u_r_out:A I
*CAP
1 r_q_reg:Q 0.000276
2 u_r_out:A 0.000276
*RES
1 r_q_reg:Q u_r_out:A 0.006635
*END

*D_NET rst_n 0.008402
*CONN
*P rst_n I
*I r_q_reg:RESET_B I
*I h_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000883
2 r_q_reg:RESET_B 0.002212
3 h_q_reg:RESET_B 0.001106
4 en_q_reg:RESET_B 0.004201
*RES
1 rst_n en_q_reg:RESET_B 0.021181
2 en_q_reg:RESET_B h_q_reg:RESET_B 0.026551
3 en_q_reg:RESET_B r_q_reg:RESET_B 0.053090
*END

*D_NET spare_lo 0.002148
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_inv_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_nand_0:B 0.000275
3 spare_nand_0:A 0.000227
4 spare_inv_0:A 0.000136
5 spare_and_1:B 0.000326
6 spare_and_1:A 0.000371
7 spare_and_0:B 0.000143
8 spare_and_0:A 0.000521
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003597
2 spare_and_0:A spare_and_0:B 0.003426
3 spare_and_0:A spare_and_1:A 0.005472
4 spare_and_1:A spare_and_1:B 0.003426
5 spare_and_1:B spare_nand_0:B 0.004406
6 spare_nand_0:B spare_nand_0:A 0.002189
7 spare_nand_0:A spare_inv_0:A 0.003266
*END

