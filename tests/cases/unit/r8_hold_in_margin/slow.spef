*SPEF "IEEE 1481-1998"
*DESIGN "r8_hold_in_margin"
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

*D_NET clk_l0 0.003342
*CONN
*I u_ckbuf_0:X O
*I h_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001272
2 h_q_reg:CLK 0.001671
3 en_q_reg:CLK 0.000399
*RES
1 u_ckbuf_0:X h_q_reg:CLK 0.030529
2 h_q_reg:CLK en_q_reg:CLK 0.009576
*END

*D_NET en_in 0.003264
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.001632
2 en_q_reg:D 0.001632
*RES
1 en_in en_q_reg:D 0.039165
*END

*D_NET en_q 0.003289
*CONN
*I en_q_reg:Q O
*I u_out_en:A I
*CAP
1 en_q_reg:Q 0.001644
2 u_out_en:A 0.001644
*RES
1 en_q_reg:Q u_out_en:A 0.039467
*END

*D_NET h_in 0.003420
*CONN
*P h_in I
*I h_q_reg:D I
*CAP
1 h_in 0.001710
2 h_q_reg:D 0.001710
*RES
1 h_in h_q_reg:D 0.041034
*END

*D_NET h_q 0.003289
*CONN
*I h_q_reg:Q O
*I u_out_h:A I
*CAP
1 h_q_reg:Q 0.001644
2 u_out_h:A 0.001644
*RES
1 h_q_reg:Q u_out_h:A 0.039467
*END

*D_NET out_en 0.003507
*CONN
*I u_out_en:X O
*P out_en O
*CAP
1 u_out_en:X 0.001754
2 out_en 0.001754
*RES
1 u_out_en:X out_en 0.042089
*END

*D_NET out_h 0.003507
*CONN
*I u_out_h:X O
*P out_h O
*CAP
1 u_out_h:X 0.001754
2 out_h 0.001754
*RES
1 u_out_h:X out_h 0.042089
*END

*D_NET rst_n 0.003094
*CONN
*P rst_n I
*I h_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.001159
2 h_q_reg:RESET_B 0.000388
3 en_q_reg:RESET_B 0.001547
*RES
1 rst_n en_q_reg:RESET_B 0.027816
2 en_q_reg:RESET_B h_q_reg:RESET_B 0.009314
*END

*D_NET spare_lo 0.001498
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_inv_0:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_nand_0:B 0.000320
3 spare_nand_0:A 0.000227
4 spare_inv_0:A 0.000136
5 spare_and_0:B 0.000372
6 spare_and_0:A 0.000293
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003597
2 spare_and_0:A spare_and_0:B 0.003426
3 spare_and_0:B spare_nand_0:B 0.005500
4 spare_nand_0:B spare_nand_0:A 0.002189
5 spare_nand_0:A spare_inv_0:A 0.003266
*END

