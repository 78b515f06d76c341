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

*D_NET clk_l0 0.016407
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
1 u_ckbuf_0:X 0.000816
2 w3_q_reg:CLK 0.000399
3 w2_q_reg:CLK 0.000399
4 w1_q_reg:CLK 0.001767
5 w0_q_reg:CLK 0.004765
6 q_q_reg:CLK 0.003039
7 en_q_reg:CLK 0.000399
8 e_q_reg:CLK 0.004822
*RES
1 u_ckbuf_0:X q_q_reg:CLK 0.019585
2 q_q_reg:CLK en_q_reg:CLK 0.009576
3 q_q_reg:CLK e_q_reg:CLK 0.043776
4 e_q_reg:CLK w0_q_reg:CLK 0.071957
5 w0_q_reg:CLK w2_q_reg:CLK 0.009576
6 w0_q_reg:CLK w1_q_reg:CLK 0.032832
7 w1_q_reg:CLK w3_q_reg:CLK 0.009576
*END

*D_NET e_d 0.011017
*CONN
*I u_xor:X O
*I w3_q_reg:D I
*I w2_q_reg:D I
*I w1_q_reg:D I
*I w0_q_reg:D I
*I e_q_reg:D I
*CAP
1 u_xor:X 0.000268
2 w3_q_reg:D 0.000437
3 w2_q_reg:D 0.000437
4 w1_q_reg:D 0.001805
5 w0_q_reg:D 0.004803
6 e_q_reg:D 0.003267
*RES
1 u_xor:X e_q_reg:D 0.006441
2 e_q_reg:D w0_q_reg:D 0.071957
3 w0_q_reg:D w2_q_reg:D 0.010488
4 w0_q_reg:D w1_q_reg:D 0.032832
5 w1_q_reg:D w3_q_reg:D 0.010488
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

*D_NET out_e 0.007155
*CONN
*I u_out_e:X O
*P out_e O
*CAP
1 u_out_e:X 0.003578
2 out_e 0.003578
*RES
1 u_out_e:X out_e 0.085865
*END

*D_NET out_en 0.007155
*CONN
*I u_out_en:X O
*P out_en O
*CAP
1 u_out_en:X 0.003578
2 out_en 0.003578
*RES
1 u_out_en:X out_en 0.085865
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

*D_NET rst_n 0.016115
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
1 rst_n 0.000703
2 w3_q_reg:RESET_B 0.000388
3 w2_q_reg:RESET_B 0.000388
4 w1_q_reg:RESET_B 0.001756
5 w0_q_reg:RESET_B 0.004754
6 q_q_reg:RESET_B 0.002212
7 en_q_reg:RESET_B 0.001091
8 e_q_reg:RESET_B 0.004822
*RES
1 rst_n en_q_reg:RESET_B 0.016872
2 en_q_reg:RESET_B q_q_reg:RESET_B 0.009314
3 q_q_reg:RESET_B e_q_reg:RESET_B 0.043776
4 e_q_reg:RESET_B w0_q_reg:RESET_B 0.071957
5 w0_q_reg:RESET_B w2_q_reg:RESET_B 0.009314
6 w0_q_reg:RESET_B w1_q_reg:RESET_B 0.032832
7 w1_q_reg:RESET_B w3_q_reg:RESET_B 0.009314
*END

*D_NET spare_lo 0.000585
*CONN
*I u_spare_lo:L_LO O
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_and_0:B 0.000143
3 spare_and_0:A 0.000293
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003597
2 spare_and_0:A spare_and_0:B 0.003426
*END

*D_NET w0_out 0.003236
*CONN
*I w0_q_reg:Q O
*P w0_out O
*CAP
1 w0_q_reg:Q 0.001618
2 w0_out 0.001618
*RES
1 w0_q_reg:Q w0_out 0.038834
*END

*D_NET w1_out 0.000580
*CONN
*I w1_q_reg:Q O
*P w1_out O
*CAP
1 w1_q_reg:Q 0.000290
2 w1_out 0.000290
*RES
1 w1_q_reg:Q w1_out 0.006960
*END

*D_NET w2_out 0.003236
*CONN
*I w2_q_reg:Q O
*P w2_out O
*CAP
1 w2_q_reg:Q 0.001618
2 w2_out 0.001618
*RES
1 w2_q_reg:Q w2_out 0.038834
*END

*D_NET w3_out 0.000859
*CONN
*I w3_q_reg:Q O
*P w3_out O
*CAP
1 w3_q_reg:Q 0.000430
2 w3_out 0.000430
*RES
1 w3_q_reg:Q w3_out 0.010311
*END

