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

*D_NET a_in 0.002508
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001254
2 a_q_reg:D 0.001254
*RES
1 a_in a_q_reg:D 0.030090
*END

*D_NET a_q 0.001726
*CONN
*I a_q_reg:Q O
*I u_y:A I
*CAP
1 a_q_reg:Q 0.000863
2 u_y:A 0.000863
*RES
1 a_q_reg:Q u_y:A 0.020708
*END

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

*D_NET clk_l0 0.007788
*CONN
*I u_ckbuf_0:X O
*I y_q_reg:CLK I
*I s_q_reg:CLK I
*I r_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 y_q_reg:CLK 0.001311
3 s_q_reg:CLK 0.001767
4 r_q_reg:CLK 0.002679
5 a_q_reg:CLK 0.001215
*RES
1 u_ckbuf_0:X a_q_reg:CLK 0.019585
2 a_q_reg:CLK s_q_reg:CLK 0.009576
3 s_q_reg:CLK r_q_reg:CLK 0.032832
4 r_q_reg:CLK y_q_reg:CLK 0.031464
*END

*D_NET r_q 0.001902
*CONN
*I r_q_reg:Q O
*I u_y:B I
*CAP
1 r_q_reg:Q 0.000951
2 u_y:B 0.000951
*RES
1 r_q_reg:Q u_y:B 0.022823
*END

*D_NET rst_n 0.007518
*CONN
*P rst_n I
*I y_q_reg:RESET_B I
*I s_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.000703
2 y_q_reg:RESET_B 0.001300
3 s_q_reg:RESET_B 0.002459
4 r_q_reg:RESET_B 0.002668
5 a_q_reg:RESET_B 0.000388
*RES
1 rst_n s_q_reg:RESET_B 0.016872
2 s_q_reg:RESET_B a_q_reg:RESET_B 0.009314
3 s_q_reg:RESET_B r_q_reg:RESET_B 0.032832
4 r_q_reg:RESET_B y_q_reg:RESET_B 0.031202
*END

*D_NET s_in 0.002352
*CONN
*P s_in I
*I s_q_reg:D I
*CAP
1 s_in 0.001176
2 s_q_reg:D 0.001176
*RES
1 s_in s_q_reg:D 0.028221
*END

*D_NET s_q 0.000659
*CONN
*I s_q_reg:Q O
*I r_q_reg:D I
*CAP
1 s_q_reg:Q 0.000330
2 r_q_reg:D 0.000330
*RES
1 s_q_reg:Q r_q_reg:D 0.007912
*END

*D_NET spare_lo 0.000951
*CONN
*I u_spare_lo:L_LO O
*I spare_inv_0:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_inv_0:A 0.000183
3 spare_and_0:B 0.000326
4 spare_and_0:A 0.000293
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003597
2 spare_and_0:A spare_and_0:B 0.003426
3 spare_and_0:B spare_inv_0:A 0.004389
*END

*D_NET y_d 0.000831
*CONN
*I u_y:X O
*I y_q_reg:D I
*CAP
1 u_y:X 0.000415
2 y_q_reg:D 0.000415
*RES
1 u_y:X y_q_reg:D 0.009969
*END

*D_NET y_out 0.002595
*CONN
*I u_y_out:X O
*P y_out O
*CAP
1 u_y_out:X 0.001298
2 y_out 0.001298
*RES
1 u_y_out:X y_out 0.031145
*END

*D_NET y_q 0.000553
*CONN
*I y_q_reg:Q O
*I u_y_out:A I
*CAP
1 y_q_reg:Q 0.000276
2 u_y_out:A 0.000276
*RES
1 y_q_reg:Q u_y_out:A 0.006635
*END

