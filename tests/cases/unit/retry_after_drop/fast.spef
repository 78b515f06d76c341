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

*D_NET a_in 0.003367
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001683
2 a_q_reg:D 0.001683
*RES
1 a_in a_q_reg:D 0.040359
*END

*D_NET a_out 0.002484
*CONN
*I a_q_reg:Q O
*P a_out O
*CAP
1 a_q_reg:Q 0.001242
2 a_out 0.001242
*RES
1 a_q_reg:Q a_out 0.029775
*END

*D_NET b_out 0.005694
*CONN
*I b_q_reg:Q O
*P b_out O
*CAP
1 b_q_reg:Q 0.002847
2 b_out 0.002847
*RES
1 b_q_reg:Q b_out 0.068260
*END

*D_NET c_in 0.013291
*CONN
*P c_in I
*I b_q_reg:D I
*CAP
1 c_in 0.006645
2 b_q_reg:D 0.006645
*RES
1 c_in b_q_reg:D 0.159319
*END

*D_NET clk 0.015683
*CONN
*P clk I
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 clk 0.006531
2 b_q_reg:CLK 0.007841
3 a_q_reg:CLK 0.001310
*RES
1 clk b_q_reg:CLK 0.156575
2 b_q_reg:CLK a_q_reg:CLK 0.031416
*END

*D_NET rst_n 0.015597
*CONN
*P rst_n I
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.006488
2 b_q_reg:RESET_B 0.007798
3 a_q_reg:RESET_B 0.001310
*RES
1 rst_n b_q_reg:RESET_B 0.155547
2 b_q_reg:RESET_B a_q_reg:RESET_B 0.031416
*END

*D_NET spare_lo 0.014301
*CONN
*I u_spare_lo:L_LO O
*I spare_and_near:B I
*I spare_and_near:A I
*I spare_and_far:B I
*I spare_and_far:A I
*CAP
1 u_spare_lo:L_LO 0.006916
2 spare_and_near:B 0.000117
3 spare_and_near:A 0.006755
4 spare_and_far:B 0.000117
5 spare_and_far:A 0.000396
*RES
1 u_spare_lo:L_LO spare_and_far:A 0.006681
2 spare_and_far:A spare_and_far:B 0.002810
3 u_spare_lo:L_LO spare_and_near:A 0.159132
4 spare_and_near:A spare_and_near:B 0.002810
*END

