*SPEF "IEEE 1481-1998"
*DESIGN "reroute_sink"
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

*D_NET a_in 0.001684
*CONN
*P a_in I
*I src_reg:D I
*CAP
1 a_in 0.000842
2 src_reg:D 0.000842
*RES
1 a_in src_reg:D 0.020191
*END

*D_NET b_in 0.002879
*CONN
*P b_in I
*I u_tap:A I
*CAP
1 b_in 0.001440
2 u_tap:A 0.001440
*RES
1 b_in u_tap:A 0.034516
*END

*D_NET clk 0.064916
*CONN
*P clk I
*I src_reg:CLK I
*I near_reg:CLK I
*I far_reg:CLK I
*CAP
1 clk 0.000728
2 src_reg:CLK 0.002366
3 near_reg:CLK 0.031730
4 far_reg:CLK 0.030092
*RES
1 clk src_reg:CLK 0.017447
2 src_reg:CLK near_reg:CLK 0.039270
3 near_reg:CLK far_reg:CLK 0.721446
*END

*D_NET f_out 0.001894
*CONN
*I far_reg:Q O
*P f_out O
*CAP
1 far_reg:Q 0.000947
2 f_out 0.000947
*RES
1 far_reg:Q f_out 0.022706
*END

*D_NET line 0.061287
*CONN
*I u_drv:X O
*I near_reg:D I
*I far_reg:D I
*CAP
1 u_drv:X 0.030643
2 near_reg:D 0.000534
3 far_reg:D 0.030109
*RES
1 u_drv:X near_reg:D 0.012809
2 u_drv:X far_reg:D 0.721848
*END

*D_NET n_out 0.061424
*CONN
*I near_reg:Q O
*P n_out O
*CAP
1 near_reg:Q 0.030712
2 n_out 0.030712
*RES
1 near_reg:Q n_out 0.736298
*END

*D_NET rst_n 0.064795
*CONN
*P rst_n I
*I src_reg:RESET_B I
*I near_reg:RESET_B I
*I far_reg:RESET_B I
*CAP
1 rst_n 0.000685
2 src_reg:RESET_B 0.002314
3 near_reg:RESET_B 0.031712
4 far_reg:RESET_B 0.030083
*RES
1 rst_n src_reg:RESET_B 0.016419
2 src_reg:RESET_B near_reg:RESET_B 0.039055
3 near_reg:RESET_B far_reg:RESET_B 0.721231
*END

*D_NET src_q 0.000525
*CONN
*I src_reg:Q O
*I u_drv:A I
*CAP
1 src_reg:Q 0.000263
2 u_drv:A 0.000263
*RES
1 src_reg:Q u_drv:A 0.006297
*END

*D_NET t_out 0.063901
*CONN
*I u_tap:X O
*P t_out O
*CAP
1 u_tap:X 0.031950
2 t_out 0.031950
*RES
1 u_tap:X t_out 0.765989
*END

