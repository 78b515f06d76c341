*SPEF "IEEE 1481-1998"
*DESIGN "reroute_detour"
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

*D_NET clk 0.011620
*CONN
*P clk I
*I src_reg:CLK I
*I mid_reg:CLK I
*I far_reg:CLK I
*CAP
1 clk 0.000728
2 src_reg:CLK 0.003863
3 mid_reg:CLK 0.005082
4 far_reg:CLK 0.001947
*RES
1 clk src_reg:CLK 0.017447
2 src_reg:CLK mid_reg:CLK 0.075174
3 mid_reg:CLK far_reg:CLK 0.046675
*END

*D_NET f_out 0.001375
*CONN
*I far_reg:Q O
*P f_out O
*CAP
1 far_reg:Q 0.000687
2 f_out 0.000687
*RES
1 far_reg:Q f_out 0.016479
*END

*D_NET fan 0.017319
*CONN
*I u_drv:X O
*I mid_reg:D I
*I far_reg:D I
*CAP
1 u_drv:X 0.002064
2 mid_reg:D 0.008659
3 far_reg:D 0.006596
*RES
1 u_drv:X mid_reg:D 0.049476
2 mid_reg:D far_reg:D 0.158127
*END

*D_NET m_out 0.004515
*CONN
*I mid_reg:Q O
*P m_out O
*CAP
1 mid_reg:Q 0.002258
2 m_out 0.002258
*RES
1 mid_reg:Q m_out 0.054122
*END

*D_NET rst_n 0.011535
*CONN
*P rst_n I
*I src_reg:RESET_B I
*I mid_reg:RESET_B I
*I far_reg:RESET_B I
*CAP
1 rst_n 0.000685
2 src_reg:RESET_B 0.003811
3 mid_reg:RESET_B 0.005082
4 far_reg:RESET_B 0.001956
*RES
1 rst_n src_reg:RESET_B 0.016419
2 src_reg:RESET_B mid_reg:RESET_B 0.074959
3 mid_reg:RESET_B far_reg:RESET_B 0.046890
*END

*D_NET src_q 0.000086
*CONN
*I src_reg:Q O
*I u_drv:A I
*CAP
1 src_reg:Q 0.000043
2 u_drv:A 0.000043
*RES
1 src_reg:Q u_drv:A 0.001028
*END

