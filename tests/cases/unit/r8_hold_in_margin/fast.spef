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

*D_NET clk_l0 0.002744
*CONN
*I u_ckbuf_0:X O
*I h_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001044
2 h_q_reg:CLK 0.001372
3 en_q_reg:CLK 0.000328
*RES
1 u_ckbuf_0:X h_q_reg:CLK 0.025039
2 h_q_reg:CLK en_q_reg:CLK 0.007854
*END

*D_NET en_in 0.002680
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.001340
2 en_q_reg:D 0.001340
*RES
1 en_in en_q_reg:D 0.032122
*END

*D_NET en_q 0.002700
*CONN
*I en_q_reg:Q O
*I u_out_en:A I
*CAP
1 en_q_reg:Q 0.001350
2 u_out_en:A 0.001350
*RES
1 en_q_reg:Q u_out_en:A 0.032370
*END

*D_NET h_in 0.002808
*CONN
*P h_in I
*I h_q_reg:D I
*CAP
1 h_in 0.001404
2 h_q_reg:D 0.001404
*RES
1 h_in h_q_reg:D 0.033655
*END

*D_NET h_q 0.002700
*CONN
*I h_q_reg:Q O
*I u_out_h:A I
*CAP
1 h_q_reg:Q 0.001350
2 u_out_h:A 0.001350
*RES
1 h_q_reg:Q u_out_h:A 0.032370
*END

*D_NET out_en 0.002880
*CONN
*I u_out_en:X O
*P out_en O
*CAP
1 u_out_en:X 0.001440
2 out_en 0.001440
*RES
1 u_out_en:X out_en 0.034520
*END

*D_NET out_h 0.002880
*CONN
*I u_out_h:X O
*P out_h O
*CAP
1 u_out_h:X 0.001440
2 out_h 0.001440
*RES
1 u_out_h:X out_h 0.034520
*END

*D_NET rst_n 0.002540
*CONN
*P rst_n I
*I h_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000952
2 h_q_reg:RESET_B 0.000319
3 en_q_reg:RESET_B 0.001270
*RES
1 rst_n en_q_reg:RESET_B 0.022814
2 en_q_reg:RESET_B h_q_reg:RESET_B 0.007639
*END

*D_NET spare_lo 0.001230
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_inv_0:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000123
2 spare_nand_0:B 0.000263
3 spare_nand_0:A 0.000187
4 spare_inv_0:A 0.000112
5 spare_and_0:B 0.000305
6 spare_and_0:A 0.000240
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.002950
2 spare_and_0:A spare_and_0:B 0.002810
3 spare_and_0:B spare_nand_0:B 0.004511
4 spare_nand_0:B spare_nand_0:A 0.001795
5 spare_nand_0:A spare_inv_0:A 0.002679
*END

