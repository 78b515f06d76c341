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

*D_NET clk_l0 0.006078
*CONN
*I u_ckbuf_0:X O
*I q_q_reg:CLK I
*I en_q_reg:CLK I
*I e_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 q_q_reg:CLK 0.003039
3 en_q_reg:CLK 0.000399
4 e_q_reg:CLK 0.001824
*RES
1 u_ckbuf_0:X q_q_reg:CLK 0.019585
2 q_q_reg:CLK en_q_reg:CLK 0.009576
3 q_q_reg:CLK e_q_reg:CLK 0.043776
*END

*D_NET e_d 0.000537
*CONN
*I u_xor:X O
*I e_q_reg:D I
*CAP
1 u_xor:X 0.000268
2 e_q_reg:D 0.000268
*RES
1 u_xor:X e_q_reg:D 0.006441
*END

*D_NET e_q 0.000553
*CONN
*I e_q_reg:Q O
*I u_out_e:A I
*CAP
1 e_q_reg:Q 0.000276
2 u_out_e:A 0.000276
*RES
1 e_q_reg:Q u_out_e:A 0.006635
*END

*D_NET en_in 0.001993
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.000996
2 en_q_reg:D 0.000996
*RES
1 en_in en_q_reg:D 0.023911
*END

*D_NET en_q 0.004201
*CONN
*I en_q_reg:Q O
*I u_out_en:A I
*CAP
1 en_q_reg:Q 0.002100
2 u_out_en:A 0.002100
*RES
1 en_q_reg:Q u_out_en:A 0.050411
*END

*D_NET out_e 0.003507
*CONN
*I u_out_e:X O
*P out_e O
*CAP
1 u_out_e:X 0.001754
2 out_e 0.001754
*RES
1 u_out_e:X out_e 0.042089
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

*D_NET p_in 0.005219
*CONN
*P p_in I
*I u_xor:A I
*CAP
1 p_in 0.002610
2 u_xor:A 0.002610
*RES
1 p_in u_xor:A 0.062632
*END

*D_NET q_in 0.003226
*CONN
*P q_in I
*I q_q_reg:D I
*CAP
1 q_in 0.001613
2 q_q_reg:D 0.001613
*RES
1 q_in q_q_reg:D 0.038709
*END

*D_NET q_q 0.000958
*CONN
*I q_q_reg:Q O
*I u_xor:B I
*CAP
1 q_q_reg:Q 0.000479
2 u_xor:B 0.000479
*RES
1 q_q_reg:Q u_xor:B 0.011497
*END

*D_NET rst_n 0.005830
*CONN
*P rst_n I
*I q_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*I e_q_reg:RESET_B I
*CAP
1 rst_n 0.000703
2 q_q_reg:RESET_B 0.002212
3 en_q_reg:RESET_B 0.001091
4 e_q_reg:RESET_B 0.001824
*RES
1 rst_n en_q_reg:RESET_B 0.016872
2 en_q_reg:RESET_B q_q_reg:RESET_B 0.009314
3 q_q_reg:RESET_B e_q_reg:RESET_B 0.043776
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

