*SPEF "IEEE 1481-1998"
*DESIGN "retry_after_drop"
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

*D_NET a_in 0.004101
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.002050
2 a_q_reg:D 0.002050
*RES
1 a_in a_q_reg:D 0.049208
*END

*D_NET a_out 0.003025
*CONN
*I a_q_reg:Q O
*P a_out O
*CAP
1 a_q_reg:Q 0.001513
2 a_out 0.001513
*RES
1 a_q_reg:Q a_out 0.036303
*END

*D_NET b_out 0.006935
*CONN
*I b_q_reg:Q O
*P b_out O
*CAP
1 b_q_reg:Q 0.003468
2 b_out 0.003468
*RES
1 b_q_reg:Q b_out 0.083226
*END

*D_NET c_in 0.016188
*CONN
*P c_in I
*I b_q_reg:D I
*CAP
1 c_in 0.008094
2 b_q_reg:D 0.008094
*RES
1 c_in b_q_reg:D 0.194250
*END

*D_NET clk 0.019101
*CONN
*P clk I
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 clk 0.007954
2 b_q_reg:CLK 0.009550
3 a_q_reg:CLK 0.001596
*RES
1 clk b_q_reg:CLK 0.190904
2 b_q_reg:CLK a_q_reg:CLK 0.038304
*END

*D_NET rst_n 0.018996
*CONN
*P rst_n I
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.007902
2 b_q_reg:RESET_B 0.009498
3 a_q_reg:RESET_B 0.001596
*RES
1 rst_n b_q_reg:RESET_B 0.189650
2 b_q_reg:RESET_B a_q_reg:RESET_B 0.038304
*END

*D_NET spare_lo 0.017418
*CONN
*I u_spare_lo:L_LO O
*I spare_and_near:B I
*I spare_and_near:A I
*I spare_and_far:B I
*I spare_and_far:A I
*CAP
1 u_spare_lo:L_LO 0.008424
2 spare_and_near:B 0.000143
3 spare_and_near:A 0.008227
4 spare_and_far:B 0.000143
5 spare_and_far:A 0.000482
*RES
1 u_spare_lo:L_LO spare_and_far:A 0.008145
2 spare_and_far:A spare_and_far:B 0.003426
3 u_spare_lo:L_LO spare_and_near:A 0.194022
4 spare_and_near:A spare_and_near:B 0.003426
*END

