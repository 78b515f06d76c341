*SPEF "IEEE 1481-1998"
*DESIGN "t7_partial_outputs"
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
*I y_q_reg:CLK I
*I s_q_reg:CLK I
*I p_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 y_q_reg:CLK 0.001498
3 s_q_reg:CLK 0.000328
4 p_q_reg:CLK 0.002495
*RES
1 u_ckbuf_0:X p_q_reg:CLK 0.016063
2 p_q_reg:CLK s_q_reg:CLK 0.007854
3 p_q_reg:CLK y_q_reg:CLK 0.035904
*END

*D_NET n_out 0.002131
*CONN
*I u_n_out:X O
*P n_out O
*CAP
1 u_n_out:X 0.001065
2 n_out 0.001065
*RES
1 u_n_out:X n_out 0.025544
*END

*D_NET p_in 0.002059
*CONN
*P p_in I
*I p_q_reg:D I
*CAP
1 p_in 0.001029
2 p_q_reg:D 0.001029
*RES
1 p_in p_q_reg:D 0.024679
*END

*D_NET p_out 0.002131
*CONN
*I u_p_out:X O
*P p_out O
*CAP
1 u_p_out:X 0.001065
2 p_out 0.001065
*RES
1 u_p_out:X p_out 0.025544
*END

*D_NET p_q 0.004390
*CONN
*I p_q_reg:Q O
*I y_q_reg:D I
*I u_p_out:A I
*CAP
1 p_q_reg:Q 0.000645
2 y_q_reg:D 0.002195
3 u_p_out:A 0.001550
*RES
1 p_q_reg:Q y_q_reg:D 0.015465
2 y_q_reg:D u_p_out:A 0.037157
*END

*D_NET rst_n 0.004787
*CONN
*P rst_n I
*I y_q_reg:RESET_B I
*I s_q_reg:RESET_B I
*I p_q_reg:RESET_B I
*CAP
1 rst_n 0.000577
2 y_q_reg:RESET_B 0.001498
3 s_q_reg:RESET_B 0.000896
4 p_q_reg:RESET_B 0.001816
*RES
1 rst_n s_q_reg:RESET_B 0.013838
2 s_q_reg:RESET_B p_q_reg:RESET_B 0.007639
3 p_q_reg:RESET_B y_q_reg:RESET_B 0.035904
*END

*D_NET s_in 0.001931
*CONN
*P s_in I
*I s_q_reg:D I
*CAP
1 s_in 0.000965
2 s_q_reg:D 0.000965
*RES
1 s_in s_q_reg:D 0.023146
*END

*D_NET s_out 0.002131
*CONN
*I u_s_out:X O
*P s_out O
*CAP
1 u_s_out:X 0.001065
2 s_out 0.001065
*RES
1 u_s_out:X s_out 0.025544
*END

*D_NET s_q 0.005377
*CONN
*I s_q_reg:Q O
*I u_s_out:A I
*I u_n_out:A I
*CAP
1 s_q_reg:Q 0.002099
2 u_s_out:A 0.002689
3 u_n_out:A 0.000590
*RES
1 s_q_reg:Q u_s_out:A 0.050322
2 u_s_out:A u_n_out:A 0.014137
*END

*D_NET spare_lo 0.000781
*CONN
*I u_spare_lo:L_LO O
*I spare_inv_0:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000123
2 spare_inv_0:A 0.000150
3 spare_and_0:B 0.000267
4 spare_and_0:A 0.000240
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.002950
2 spare_and_0:A spare_and_0:B 0.002810
3 spare_and_0:B spare_inv_0:A 0.003600
*END

*D_NET y_out 0.002131
*CONN
*I u_y_out:X O
*P y_out O
*CAP
1 u_y_out:X 0.001065
2 y_out 0.001065
*RES
1 u_y_out:X y_out 0.025544
*END

*D_NET y_q 0.002217
*CONN
*I y_q_reg:Q O
*I u_y_out:A I
*CAP
1 y_q_reg:Q 0.001108
2 u_y_out:A 0.001108
*RES
1 y_q_reg:Q u_y_out:A 0.026573
*END

