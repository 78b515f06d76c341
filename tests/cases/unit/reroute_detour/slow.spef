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

*D_NET a_in 0.002052
*CONN
*P a_in I
*I src_reg:D I
*CAP
1 a_in 0.001026
2 src_reg:D 0.001026
*RES
1 a_in src_reg:D 0.024618
*END

*D_NET clk 0.014153
*CONN
*P clk I
*I src_reg:CLK I
*I mid_reg:CLK I
*I far_reg:CLK I
*CAP
1 clk 0.000886
2 src_reg:CLK 0.004705
3 mid_reg:CLK 0.006190
4 far_reg:CLK 0.002371
*RES
1 clk src_reg:CLK 0.021272
2 src_reg:CLK mid_reg:CLK 0.091656
3 mid_reg:CLK far_reg:CLK 0.056909
*END

*D_NET f_out 0.001674
*CONN
*I far_reg:Q O
*P f_out O
*CAP
1 far_reg:Q 0.000837
2 f_out 0.000837
*RES
1 far_reg:Q f_out 0.020092
*END

*D_NET fan 0.021093
*CONN
*I u_drv:X O
*I mid_reg:D I
*I far_reg:D I
*CAP
1 u_drv:X 0.002513
2 mid_reg:D 0.010547
3 far_reg:D 0.008033
*RES
1 u_drv:X mid_reg:D 0.060323
2 mid_reg:D far_reg:D 0.192797
*END

*D_NET m_out 0.005499
*CONN
*I mid_reg:Q O
*P m_out O
*CAP
1 mid_reg:Q 0.002750
2 m_out 0.002750
*RES
1 mid_reg:Q m_out 0.065989
*END

*D_NET rst_n 0.014049
*CONN
*P rst_n I
*I src_reg:RESET_B I
*I mid_reg:RESET_B I
*I far_reg:RESET_B I
*CAP
1 rst_n 0.000834
2 src_reg:RESET_B 0.004642
3 mid_reg:RESET_B 0.006190
4 far_reg:RESET_B 0.002382
*RES
1 rst_n src_reg:RESET_B 0.020018
2 src_reg:RESET_B mid_reg:RESET_B 0.091394
3 mid_reg:RESET_B far_reg:RESET_B 0.057171
*END

*D_NET src_q 0.000105
*CONN
*I src_reg:Q O
*I u_drv:A I
*CAP
1 src_reg:Q 0.000052
2 u_drv:A 0.000052
*RES
1 src_reg:Q u_drv:A 0.001254
*END

