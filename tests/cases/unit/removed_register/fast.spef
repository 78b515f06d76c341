*SPEF "IEEE 1481-1998"
*DESIGN "removed_register"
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

*D_NET a_in 0.002059
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001029
2 a_q_reg:D 0.001029
*RES
1 a_in a_q_reg:D 0.024679
*END

*D_NET a_q 0.001417
*CONN
*I a_q_reg:Q O
*I u_y:A I
*CAP
1 a_q_reg:Q 0.000708
2 u_y:A 0.000708
*RES
1 a_q_reg:Q u_y:A 0.016984
*END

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

*D_NET clk_l0 0.006394
*CONN
*I u_ckbuf_0:X O
*I y_q_reg:CLK I
*I s_q_reg:CLK I
*I r_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 y_q_reg:CLK 0.001076
3 s_q_reg:CLK 0.001451
4 r_q_reg:CLK 0.002200
5 a_q_reg:CLK 0.000998
*RES
1 u_ckbuf_0:X a_q_reg:CLK 0.016063
2 a_q_reg:CLK s_q_reg:CLK 0.007854
3 s_q_reg:CLK r_q_reg:CLK 0.026928
4 r_q_reg:CLK y_q_reg:CLK 0.025806
*END

*D_NET r_q 0.001562
*CONN
*I r_q_reg:Q O
*I u_y:B I
*CAP
1 r_q_reg:Q 0.000781
2 u_y:B 0.000781
*RES
1 r_q_reg:Q u_y:B 0.018719
*END

*D_NET rst_n 0.006173
*CONN
*P rst_n I
*I y_q_reg:RESET_B I
*I s_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.000577
2 y_q_reg:RESET_B 0.001067
3 s_q_reg:RESET_B 0.002019
4 r_q_reg:RESET_B 0.002191
5 a_q_reg:RESET_B 0.000319
*RES
1 rst_n s_q_reg:RESET_B 0.013838
2 s_q_reg:RESET_B a_q_reg:RESET_B 0.007639
3 s_q_reg:RESET_B r_q_reg:RESET_B 0.026928
4 r_q_reg:RESET_B y_q_reg:RESET_B 0.025591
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

*D_NET s_q 0.000541
*CONN
*I s_q_reg:Q O
*I r_q_reg:D I
*CAP
1 s_q_reg:Q 0.000271
2 r_q_reg:D 0.000271
*RES
1 s_q_reg:Q r_q_reg:D 0.006489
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

*D_NET y_d 0.000682
*CONN
*I u_y:X O
*I y_q_reg:D I
*CAP
1 u_y:X 0.000341
2 y_q_reg:D 0.000341
*RES
1 u_y:X y_q_reg:D 0.008177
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

*D_NET y_q 0.000454
*CONN
*I y_q_reg:Q O
*I u_y_out:A I
*CAP
1 y_q_reg:Q 0.000227
2 u_y_out:A 0.000227
*RES
1 y_q_reg:Q u_y_out:A 0.005442
*END

