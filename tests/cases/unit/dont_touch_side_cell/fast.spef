*SPEF "IEEE 1481-1998"
*DESIGN "dont_touch_side_cell"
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

*D_NET a_in 0.004058
*CONN
*P a_in I
*I u_side:A I
*CAP
1 a_in 0.002029
2 u_side:A 0.002029
*RES
1 a_in u_side:A 0.048639
*END

*D_NET b_in 0.001095
*CONN
*P b_in I
*I t_q_reg:D I
*CAP
1 b_in 0.000547
2 t_q_reg:D 0.000547
*RES
1 b_in t_q_reg:D 0.013123
*END

*D_NET clk 0.002635
*CONN
*P clk I
*I t_q_reg:CLK I
*I r_q_reg:CLK I
*CAP
1 clk 0.000728
2 t_q_reg:CLK 0.000590
3 r_q_reg:CLK 0.001317
*RES
1 clk r_q_reg:CLK 0.017447
2 r_q_reg:CLK t_q_reg:CLK 0.014137
*END

*D_NET r_d 0.002678
*CONN
*I u_side:X O
*I r_q_reg:D I
*CAP
1 u_side:X 0.001339
2 r_q_reg:D 0.001339
*RES
1 u_side:X r_q_reg:D 0.032103
*END

*D_NET r_out 0.003780
*CONN
*I r_q_reg:Q O
*P r_out O
*CAP
1 r_q_reg:Q 0.001890
2 r_out 0.001890
*RES
1 r_q_reg:Q r_out 0.045315
*END

*D_NET rst_n 0.002501
*CONN
*P rst_n I
*I t_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*CAP
1 rst_n 0.000661
2 t_q_reg:RESET_B 0.001251
3 r_q_reg:RESET_B 0.000590
*RES
1 rst_n t_q_reg:RESET_B 0.015848
2 t_q_reg:RESET_B r_q_reg:RESET_B 0.014137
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

*D_NET t_out 0.005559
*CONN
*I t_q_reg:Q O
*I u_side:B I
*P t_out O
*CAP
1 t_q_reg:Q 0.002780
2 u_side:B 0.000890
3 t_out 0.001890
*RES
1 t_q_reg:Q u_side:B 0.021327
2 t_q_reg:Q t_out 0.045315
*END

