*SPEF "IEEE 1481-1998"
*DESIGN "dont_touch_net_candidate"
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

*D_NET clk 0.003927
*CONN
*P clk I
*I p_q_reg_2_:CLK I
*I p_q_reg_1_:CLK I
*I p_q_reg_0_:CLK I
*I mode_q_reg:CLK I
*CAP
1 clk 0.000886
2 p_q_reg_2_:CLK 0.000678
3 p_q_reg_1_:CLK 0.000718
4 p_q_reg_0_:CLK 0.001285
5 mode_q_reg:CLK 0.000359
*RES
1 clk p_q_reg_0_:CLK 0.021272
2 p_q_reg_0_:CLK p_q_reg_1_:CLK 0.009576
3 p_q_reg_1_:CLK p_q_reg_2_:CLK 0.007661
4 p_q_reg_2_:CLK mode_q_reg:CLK 0.008618
*END

*D_NET m_in 0.001178
*CONN
*P m_in I
*I mode_q_reg:D I
*CAP
1 m_in 0.000589
2 mode_q_reg:D 0.000589
*RES
1 m_in mode_q_reg:D 0.014130
*END

*D_NET mode 0.003192
*CONN
*I mode_q_reg:Q O
*I u_mode_out:A I
*I u_mode_b:A I
*CAP
1 mode_q_reg:Q 0.001596
2 u_mode_out:A 0.000960
3 u_mode_b:A 0.000636
*RES
1 mode_q_reg:Q u_mode_b:A 0.015253
2 mode_q_reg:Q u_mode_out:A 0.023051
*END

*D_NET mode_b 0.004579
*CONN
*I u_mode_b:X O
*I p_q_reg_2_:D I
*I p_q_reg_1_:D I
*I p_q_reg_0_:D I
*CAP
1 u_mode_b:X 0.001572
2 p_q_reg_2_:D 0.001853
3 p_q_reg_1_:D 0.000718
4 p_q_reg_0_:D 0.000437
*RES
1 u_mode_b:X p_q_reg_2_:D 0.037717
2 p_q_reg_2_:D p_q_reg_1_:D 0.006749
3 p_q_reg_1_:D p_q_reg_0_:D 0.010488
*END

*D_NET mode_out 0.002595
*CONN
*I u_mode_out:X O
*P mode_out O
*CAP
1 u_mode_out:X 0.001298
2 mode_out 0.001298
*RES
1 u_mode_out:X mode_out 0.031145
*END

*D_NET p_out[0] 0.004604
*CONN
*I p_q_reg_0_:Q O
*P p_out[0] O
*CAP
1 p_q_reg_0_:Q 0.002302
2 p_out[0] 0.002302
*RES
1 p_q_reg_0_:Q p_out[0] 0.055250
*END

*D_NET p_out[1] 0.004604
*CONN
*I p_q_reg_1_:Q O
*P p_out[1] O
*CAP
1 p_q_reg_1_:Q 0.002302
2 p_out[1] 0.002302
*RES
1 p_q_reg_1_:Q p_out[1] 0.055250
*END

*D_NET p_out[2] 0.004604
*CONN
*I p_q_reg_2_:Q O
*P p_out[2] O
*CAP
1 p_q_reg_2_:Q 0.002302
2 p_out[2] 0.002302
*RES
1 p_q_reg_2_:Q p_out[2] 0.055250
*END

*D_NET rst_n 0.003105
*CONN
*P rst_n I
*I p_q_reg_2_:RESET_B I
*I p_q_reg_1_:RESET_B I
*I p_q_reg_0_:RESET_B I
*I mode_q_reg:RESET_B I
*CAP
1 rst_n 0.000475
2 p_q_reg_2_:RESET_B 0.000689
3 p_q_reg_1_:RESET_B 0.001193
4 p_q_reg_0_:RESET_B 0.000388
5 mode_q_reg:RESET_B 0.000359
*RES
1 rst_n p_q_reg_1_:RESET_B 0.011400
2 p_q_reg_1_:RESET_B p_q_reg_2_:RESET_B 0.007923
3 p_q_reg_2_:RESET_B mode_q_reg:RESET_B 0.008618
4 p_q_reg_1_:RESET_B p_q_reg_0_:RESET_B 0.009314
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

