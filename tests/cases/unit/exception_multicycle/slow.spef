*SPEF "IEEE 1481-1998"
*DESIGN "exception_multicycle"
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

*D_NET a_in 0.003226
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001613
2 a_q_reg:D 0.001613
*RES
1 a_in a_q_reg:D 0.038709
*END

*D_NET a_out 0.007796
*CONN
*I a_q_reg:Q O
*P a_out O
*CAP
1 a_q_reg:Q 0.003898
2 a_out 0.003898
*RES
1 a_q_reg:Q a_out 0.093554
*END

*D_NET b_in 0.005603
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.002801
2 b_q_reg:D 0.002801
*RES
1 b_in b_q_reg:D 0.067231
*END

*D_NET b_out 0.005499
*CONN
*I b_q_reg:Q O
*P b_out O
*CAP
1 b_q_reg:Q 0.002750
2 b_out 0.002750
*RES
1 b_q_reg:Q b_out 0.065989
*END

*D_NET c_in 0.004010
*CONN
*P c_in I
*I c_q_reg:D I
*CAP
1 c_in 0.002005
2 c_q_reg:D 0.002005
*RES
1 c_in c_q_reg:D 0.048125
*END

*D_NET c_out 0.005778
*CONN
*I c_q_reg:Q O
*P c_out O
*CAP
1 c_q_reg:Q 0.002889
2 c_out 0.002889
*RES
1 c_q_reg:Q c_out 0.069340
*END

*D_NET cka_l0 0.004368
*CONN
*I u_cka_0:X O
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_cka_0:X 0.000816
2 b_q_reg:CLK 0.001368
3 a_q_reg:CLK 0.002184
*RES
1 u_cka_0:X a_q_reg:CLK 0.019585
2 a_q_reg:CLK b_q_reg:CLK 0.032832
*END

*D_NET ckb_l0 0.004368
*CONN
*I u_ckb_0:X O
*I c_q_reg:CLK I
*CAP
1 u_ckb_0:X 0.002184
2 c_q_reg:CLK 0.002184
*RES
1 u_ckb_0:X c_q_reg:CLK 0.052417
*END

*D_NET clk_a 0.000587
*CONN
*P clk_a I
*I u_cka_0:A I
*CAP
1 clk_a 0.000293
2 u_cka_0:A 0.000293
*RES
1 clk_a u_cka_0:A 0.007039
*END

*D_NET clk_b 0.000587
*CONN
*P clk_b I
*I u_ckb_0:A I
*CAP
1 clk_b 0.000293
2 u_ckb_0:A 0.000293
*RES
1 clk_b u_ckb_0:A 0.007039
*END

*D_NET rst_n 0.006355
*CONN
*P rst_n I
*I c_q_reg:RESET_B I
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.001421
2 c_q_reg:RESET_B 0.000388
3 b_q_reg:RESET_B 0.001756
4 a_q_reg:RESET_B 0.002789
*RES
1 rst_n a_q_reg:RESET_B 0.034109
2 a_q_reg:RESET_B b_q_reg:RESET_B 0.032832
3 b_q_reg:RESET_B c_q_reg:RESET_B 0.009314
*END

*D_NET spare_lo 0.000509
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000255
2 spare_buf_0:A 0.000255
*RES
1 u_spare_lo:L_LO spare_buf_0:A 0.006110
*END

