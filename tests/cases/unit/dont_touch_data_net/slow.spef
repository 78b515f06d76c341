*SPEF "IEEE 1481-1998"
*DESIGN "dont_touch_data_net"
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

*D_NET a_in 0.004942
*CONN
*P a_in I
*I u_side:A I
*CAP
1 a_in 0.002471
2 u_side:A 0.002471
*RES
1 a_in u_side:A 0.059303
*END

*D_NET b_in 0.001333
*CONN
*P b_in I
*I t_q_reg:D I
*CAP
1 b_in 0.000667
2 t_q_reg:D 0.000667
*RES
1 b_in t_q_reg:D 0.016000
*END

*D_NET clk 0.003209
*CONN
*P clk I
*I t_q_reg:CLK I
*I r_q_reg:CLK I
*CAP
1 clk 0.000886
2 t_q_reg:CLK 0.000718
3 r_q_reg:CLK 0.001605
*RES
1 clk r_q_reg:CLK 0.021272
2 r_q_reg:CLK t_q_reg:CLK 0.017237
*END

*D_NET r_d 0.003262
*CONN
*I u_side:X O
*I r_q_reg:D I
*CAP
1 u_side:X 0.001631
2 r_q_reg:D 0.001631
*RES
1 u_side:X r_q_reg:D 0.039142
*END

*D_NET r_out 0.004604
*CONN
*I r_q_reg:Q O
*P r_out O
*CAP
1 r_q_reg:Q 0.002302
2 r_out 0.002302
*RES
1 r_q_reg:Q r_out 0.055250
*END

*D_NET rst_n 0.003047
*CONN
*P rst_n I
*I t_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*CAP
1 rst_n 0.000805
2 t_q_reg:RESET_B 0.001523
3 r_q_reg:RESET_B 0.000718
*RES
1 rst_n t_q_reg:RESET_B 0.019323
2 t_q_reg:RESET_B r_q_reg:RESET_B 0.017237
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

*D_NET t_out 0.006771
*CONN
*I t_q_reg:Q O
*I u_side:B I
*P t_out O
*CAP
1 t_q_reg:Q 0.003386
2 u_side:B 0.001083
3 t_out 0.002302
*RES
1 t_q_reg:Q u_side:B 0.026003
2 t_q_reg:Q t_out 0.055250
*END

