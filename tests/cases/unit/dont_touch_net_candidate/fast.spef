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

*D_NET clk 0.003225
*CONN
*P clk I
*I p_q_reg_2_:CLK I
*I p_q_reg_1_:CLK I
*I p_q_reg_0_:CLK I
*I mode_q_reg:CLK I
*CAP
1 clk 0.000728
2 p_q_reg_2_:CLK 0.000557
3 p_q_reg_1_:CLK 0.000590
4 p_q_reg_0_:CLK 0.001055
5 mode_q_reg:CLK 0.000295
*RES
1 clk p_q_reg_0_:CLK 0.017447
2 p_q_reg_0_:CLK p_q_reg_1_:CLK 0.007854
3 p_q_reg_1_:CLK p_q_reg_2_:CLK 0.006283
4 p_q_reg_2_:CLK mode_q_reg:CLK 0.007069
*END

*D_NET m_in 0.000967
*CONN
*P m_in I
*I mode_q_reg:D I
*CAP
1 m_in 0.000483
2 mode_q_reg:D 0.000483
*RES
1 m_in mode_q_reg:D 0.011589
*END

*D_NET mode 0.002621
*CONN
*I mode_q_reg:Q O
*I u_mode_out:A I
*I u_mode_b:A I
*CAP
1 mode_q_reg:Q 0.001310
2 u_mode_out:A 0.000789
3 u_mode_b:A 0.000522
*RES
1 mode_q_reg:Q u_mode_b:A 0.012510
2 mode_q_reg:Q u_mode_out:A 0.018906
*END

*D_NET mode_b 0.003760
*CONN
*I u_mode_b:X O
*I p_q_reg_2_:D I
*I p_q_reg_1_:D I
*I p_q_reg_0_:D I
*CAP
1 u_mode_b:X 0.001290
2 p_q_reg_2_:D 0.001521
3 p_q_reg_1_:D 0.000590
4 p_q_reg_0_:D 0.000359
*RES
1 u_mode_b:X p_q_reg_2_:D 0.030934
2 p_q_reg_2_:D p_q_reg_1_:D 0.005535
3 p_q_reg_1_:D p_q_reg_0_:D 0.008602
*END

*D_NET mode_out 0.002131
*CONN
*I u_mode_out:X O
*P mode_out O
*CAP
1 u_mode_out:X 0.001065
2 mode_out 0.001065
*RES
1 u_mode_out:X mode_out 0.025544
*END

*D_NET p_out[0] 0.003780
*CONN
*I p_q_reg_0_:Q O
*P p_out[0] O
*CAP
1 p_q_reg_0_:Q 0.001890
2 p_out[0] 0.001890
*RES
1 p_q_reg_0_:Q p_out[0] 0.045315
*END

*D_NET p_out[1] 0.003780
*CONN
*I p_q_reg_1_:Q O
*P p_out[1] O
*CAP
1 p_q_reg_1_:Q 0.001890
2 p_out[1] 0.001890
*RES
1 p_q_reg_1_:Q p_out[1] 0.045315
*END

*D_NET p_out[2] 0.003780
*CONN
*I p_q_reg_2_:Q O
*P p_out[2] O
*CAP
1 p_q_reg_2_:Q 0.001890
2 p_out[2] 0.001890
*RES
1 p_q_reg_2_:Q p_out[2] 0.045315
*END

*D_NET rst_n 0.002549
*CONN
*P rst_n I
*I p_q_reg_2_:RESET_B I
*I p_q_reg_1_:RESET_B I
*I p_q_reg_0_:RESET_B I
*I mode_q_reg:RESET_B I
*CAP
1 rst_n 0.000390
2 p_q_reg_2_:RESET_B 0.000566
3 p_q_reg_1_:RESET_B 0.000980
4 p_q_reg_0_:RESET_B 0.000319
5 mode_q_reg:RESET_B 0.000295
*RES
1 rst_n p_q_reg_1_:RESET_B 0.009350
2 p_q_reg_1_:RESET_B p_q_reg_2_:RESET_B 0.006498
3 p_q_reg_2_:RESET_B mode_q_reg:RESET_B 0.007069
4 p_q_reg_1_:RESET_B p_q_reg_0_:RESET_B 0.007639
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

