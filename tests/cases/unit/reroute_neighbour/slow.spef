*SPEF "IEEE 1481-1998"
*DESIGN "reroute_neighbour"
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

*D_NET a_in 0.003391
*CONN
*P a_in I
*I u_quiet:A I
*I u_hot:A I
*I u_faint:A I
*CAP
1 a_in 0.000977
2 u_quiet:A 0.000718
3 u_hot:A 0.000320
4 u_faint:A 0.001375
*RES
1 a_in u_faint:A 0.023456
2 u_faint:A u_quiet:A 0.009553
3 u_quiet:A u_hot:A 0.007684
*END

*D_NET b_in 0.002867
*CONN
*P b_in I
*I u_tap:A I
*CAP
1 b_in 0.001433
2 u_tap:A 0.001433
*RES
1 b_in u_tap:A 0.034399
*END

*D_NET clk 0.009593
*CONN
*P clk I
*I quiet_reg:CLK I
*I hot_reg:CLK I
*I faint_reg:CLK I
*CAP
1 clk 0.004078
2 quiet_reg:CLK 0.000718
3 hot_reg:CLK 0.004477
4 faint_reg:CLK 0.000319
*RES
1 clk hot_reg:CLK 0.097880
2 hot_reg:CLK quiet_reg:CLK 0.009576
3 quiet_reg:CLK faint_reg:CLK 0.007661
*END

*D_NET f_out 0.001868
*CONN
*I faint_reg:Q O
*P f_out O
*CAP
1 faint_reg:Q 0.000934
2 f_out 0.000934
*RES
1 faint_reg:Q f_out 0.022418
*END

*D_NET faint 0.005035
*CONN
*I u_faint:X O
*I faint_reg:D I
*CAP
1 u_faint:X 0.001947
2 faint_reg:D 0.002517
3 hot_reg:D u_faint:X 0.000570
*RES
1 u_faint:X faint_reg:D 0.060414
*END

*D_NET h_out 0.001868
*CONN
*I hot_reg:Q O
*P h_out O
*CAP
1 hot_reg:Q 0.000934
2 h_out 0.000934
*RES
1 hot_reg:Q h_out 0.022418
*END

*D_NET hot 0.005035
*CONN
*I u_hot:X O
*I hot_reg:D I
*CAP
1 u_hot:X 0.000997
2 hot_reg:D 0.001947
3 u_hot:X u_quiet:X 0.001520
4 hot_reg:D u_faint:X 0.000570
*RES
1 u_hot:X hot_reg:D 0.060414
*END

*D_NET q_out 0.001868
*CONN
*I quiet_reg:Q O
*P q_out O
*CAP
1 quiet_reg:Q 0.000934
2 q_out 0.000934
*RES
1 quiet_reg:Q q_out 0.022418
*END

*D_NET quiet 0.005035
*CONN
*I u_quiet:X O
*I quiet_reg:D I
*CAP
1 u_quiet:X 0.000997
2 quiet_reg:D 0.002517
3 u_hot:X u_quiet:X 0.001520
*RES
1 u_quiet:X quiet_reg:D 0.060414
*END

*D_NET rst_n 0.008770
*CONN
*P rst_n I
*I quiet_reg:RESET_B I
*I hot_reg:RESET_B I
*I faint_reg:RESET_B I
*CAP
1 rst_n 0.003667
2 quiet_reg:RESET_B 0.004385
3 hot_reg:RESET_B 0.000388
4 faint_reg:RESET_B 0.000330
*RES
1 rst_n quiet_reg:RESET_B 0.088008
2 quiet_reg:RESET_B faint_reg:RESET_B 0.007923
3 quiet_reg:RESET_B hot_reg:RESET_B 0.009314
*END

*D_NET t_out 0.008067
*CONN
*I u_tap:X O
*P t_out O
*CAP
1 u_tap:X 0.004034
2 t_out 0.004034
*RES
1 u_tap:X t_out 0.096809
*END

