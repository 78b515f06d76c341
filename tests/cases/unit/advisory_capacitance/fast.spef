*SPEF "IEEE 1481-1998"
*DESIGN "advisory_capacitance"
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

*D_NET clk_l0 0.004990
*CONN
*I u_ckbuf_0:X O
*I q_q_reg:CLK I
*I en_q_reg:CLK I
*I e_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 q_q_reg:CLK 0.002495
3 en_q_reg:CLK 0.000328
4 e_q_reg:CLK 0.001498
*RES
1 u_ckbuf_0:X q_q_reg:CLK 0.016063
2 q_q_reg:CLK en_q_reg:CLK 0.007854
3 q_q_reg:CLK e_q_reg:CLK 0.035904
*END

*D_NET e_d 0.000441
*CONN
*I u_xor:X O
*I e_q_reg:D I
*CAP
1 u_xor:X 0.000220
2 e_q_reg:D 0.000220
*RES
1 u_xor:X e_q_reg:D 0.005283
*END

*D_NET e_q 0.000454
*CONN
*I e_q_reg:Q O
*I u_out_e:A I
*CAP
1 e_q_reg:Q 0.000227
2 u_out_e:A 0.000227
*RES
1 e_q_reg:Q u_out_e:A 0.005442
*END

*D_NET en_in 0.001636
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.000818
2 en_q_reg:D 0.000818
*RES
1 en_in en_q_reg:D 0.019612
*END

*D_NET en_q 0.003449
*CONN
*I en_q_reg:Q O
*I u_out_en:A I
*CAP
1 en_q_reg:Q 0.001725
2 u_out_en:A 0.001725
*RES
1 en_q_reg:Q u_out_en:A 0.041346
*END

*D_NET out_e 0.002880
*CONN
*I u_out_e:X O
*P out_e O
*CAP
1 u_out_e:X 0.001440
2 out_e 0.001440
*RES
1 u_out_e:X out_e 0.034520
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

*D_NET p_in 0.004285
*CONN
*P p_in I
*I u_xor:A I
*CAP
1 p_in 0.002143
2 u_xor:A 0.002143
*RES
1 p_in u_xor:A 0.051369
*END

*D_NET q_in 0.002648
*CONN
*P q_in I
*I q_q_reg:D I
*CAP
1 q_in 0.001324
2 q_q_reg:D 0.001324
*RES
1 q_in q_q_reg:D 0.031748
*END

*D_NET q_q 0.000787
*CONN
*I q_q_reg:Q O
*I u_xor:B I
*CAP
1 q_q_reg:Q 0.000393
2 u_xor:B 0.000393
*RES
1 q_q_reg:Q u_xor:B 0.009429
*END

*D_NET rst_n 0.004787
*CONN
*P rst_n I
*I q_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*I e_q_reg:RESET_B I
*CAP
1 rst_n 0.000577
2 q_q_reg:RESET_B 0.001816
3 en_q_reg:RESET_B 0.000896
4 e_q_reg:RESET_B 0.001498
*RES
1 rst_n en_q_reg:RESET_B 0.013838
2 en_q_reg:RESET_B q_q_reg:RESET_B 0.007639
3 q_q_reg:RESET_B e_q_reg:RESET_B 0.035904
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

