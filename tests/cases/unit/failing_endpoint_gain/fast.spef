*SPEF "IEEE 1481-1998"
*DESIGN "failing_endpoint_gain"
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

*D_NET clk_l0 0.013471
*CONN
*I u_ckbuf_0:X O
*I w3_q_reg:CLK I
*I w2_q_reg:CLK I
*I w1_q_reg:CLK I
*I w0_q_reg:CLK I
*I q_q_reg:CLK I
*I en_q_reg:CLK I
*I e_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 w3_q_reg:CLK 0.000328
3 w2_q_reg:CLK 0.000328
4 w1_q_reg:CLK 0.001451
5 w0_q_reg:CLK 0.003912
6 q_q_reg:CLK 0.002495
7 en_q_reg:CLK 0.000328
8 e_q_reg:CLK 0.003959
*RES
1 u_ckbuf_0:X q_q_reg:CLK 0.016063
2 q_q_reg:CLK en_q_reg:CLK 0.007854
3 q_q_reg:CLK e_q_reg:CLK 0.035904
4 e_q_reg:CLK w0_q_reg:CLK 0.059017
5 w0_q_reg:CLK w2_q_reg:CLK 0.007854
6 w0_q_reg:CLK w1_q_reg:CLK 0.026928
7 w1_q_reg:CLK w3_q_reg:CLK 0.007854
*END

*D_NET e_d 0.009046
*CONN
*I u_xor:X O
*I w3_q_reg:D I
*I w2_q_reg:D I
*I w1_q_reg:D I
*I w0_q_reg:D I
*I e_q_reg:D I
*CAP
1 u_xor:X 0.000220
2 w3_q_reg:D 0.000359
3 w2_q_reg:D 0.000359
4 w1_q_reg:D 0.001482
5 w0_q_reg:D 0.003944
6 e_q_reg:D 0.002682
*RES
1 u_xor:X e_q_reg:D 0.005283
2 e_q_reg:D w0_q_reg:D 0.059017
3 w0_q_reg:D w2_q_reg:D 0.008602
4 w0_q_reg:D w1_q_reg:D 0.026928
5 w1_q_reg:D w3_q_reg:D 0.008602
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

*D_NET out_e 0.005875
*CONN
*I u_out_e:X O
*P out_e O
*CAP
1 u_out_e:X 0.002937
2 out_e 0.002937
*RES
1 u_out_e:X out_e 0.070424
*END

*D_NET out_en 0.005875
*CONN
*I u_out_en:X O
*P out_en O
*CAP
1 u_out_en:X 0.002937
2 out_en 0.002937
*RES
1 u_out_en:X out_en 0.070424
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

*D_NET rst_n 0.013231
*CONN
*P rst_n I
*I w3_q_reg:RESET_B I
*I w2_q_reg:RESET_B I
*I w1_q_reg:RESET_B I
*I w0_q_reg:RESET_B I
*I q_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*I e_q_reg:RESET_B I
*CAP
1 rst_n 0.000577
2 w3_q_reg:RESET_B 0.000319
3 w2_q_reg:RESET_B 0.000319
4 w1_q_reg:RESET_B 0.001442
5 w0_q_reg:RESET_B 0.003904
6 q_q_reg:RESET_B 0.001816
7 en_q_reg:RESET_B 0.000896
8 e_q_reg:RESET_B 0.003959
*RES
1 rst_n en_q_reg:RESET_B 0.013838
2 en_q_reg:RESET_B q_q_reg:RESET_B 0.007639
3 q_q_reg:RESET_B e_q_reg:RESET_B 0.035904
4 e_q_reg:RESET_B w0_q_reg:RESET_B 0.059017
5 w0_q_reg:RESET_B w2_q_reg:RESET_B 0.007639
6 w0_q_reg:RESET_B w1_q_reg:RESET_B 0.026928
7 w1_q_reg:RESET_B w3_q_reg:RESET_B 0.007639
*END

*D_NET spare_lo 0.000480
*CONN
*I u_spare_lo:L_LO O
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000123
2 spare_and_0:B 0.000117
3 spare_and_0:A 0.000240
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.002950
2 spare_and_0:A spare_and_0:B 0.002810
*END

*D_NET w0_out 0.002657
*CONN
*I w0_q_reg:Q O
*P w0_out O
*CAP
1 w0_q_reg:Q 0.001329
2 w0_out 0.001329
*RES
1 w0_q_reg:Q w0_out 0.031851
*END

*D_NET w1_out 0.000476
*CONN
*I w1_q_reg:Q O
*P w1_out O
*CAP
1 w1_q_reg:Q 0.000238
2 w1_out 0.000238
*RES
1 w1_q_reg:Q w1_out 0.005708
*END

*D_NET w2_out 0.002657
*CONN
*I w2_q_reg:Q O
*P w2_out O
*CAP
1 w2_q_reg:Q 0.001329
2 w2_out 0.001329
*RES
1 w2_q_reg:Q w2_out 0.031851
*END

*D_NET w3_out 0.000706
*CONN
*I w3_q_reg:Q O
*P w3_out O
*CAP
1 w3_q_reg:Q 0.000353
2 w3_out 0.000353
*RES
1 w3_q_reg:Q w3_out 0.008457
*END

