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

*D_NET b_in 0.003507
*CONN
*P b_in I
*I u_tap:A I
*CAP
1 b_in 0.001753
2 u_tap:A 0.001753
*RES
1 b_in u_tap:A 0.042083
*END

*D_NET clk 0.079065
*CONN
*P clk I
*I src_reg:CLK I
*I near_reg:CLK I
*I far_reg:CLK I
*CAP
1 clk 0.000886
2 src_reg:CLK 0.002881
3 near_reg:CLK 0.038646
4 far_reg:CLK 0.036651
*RES
1 clk src_reg:CLK 0.021272
2 src_reg:CLK near_reg:CLK 0.047880
3 near_reg:CLK far_reg:CLK 0.879624
*END

*D_NET f_out 0.002307
*CONN
*I far_reg:Q O
*P f_out O
*CAP
1 far_reg:Q 0.001154
2 f_out 0.001154
*RES
1 far_reg:Q f_out 0.027685
*END

*D_NET line 0.074644
*CONN
*I u_drv:X O
*I near_reg:D I
*I far_reg:D I
*CAP
1 u_drv:X 0.037322
2 near_reg:D 0.000651
3 far_reg:D 0.036671
*RES
1 u_drv:X near_reg:D 0.015618
2 u_drv:X far_reg:D 0.880114
*END

*D_NET n_out 0.074811
*CONN
*I near_reg:Q O
*P n_out O
*CAP
1 near_reg:Q 0.037406
2 n_out 0.037406
*RES
1 near_reg:Q n_out 0.897733
*END

*D_NET rst_n 0.078917
*CONN
*P rst_n I
*I src_reg:RESET_B I
*I near_reg:RESET_B I
*I far_reg:RESET_B I
*CAP
1 rst_n 0.000834
2 src_reg:RESET_B 0.002818
3 near_reg:RESET_B 0.038624
4 far_reg:RESET_B 0.036640
*RES
1 rst_n src_reg:RESET_B 0.020018
2 src_reg:RESET_B near_reg:RESET_B 0.047618
3 near_reg:RESET_B far_reg:RESET_B 0.879362
*END

*D_NET src_q 0.000640
*CONN
*I src_reg:Q O
*I u_drv:A I
*CAP
1 src_reg:Q 0.000320
2 u_drv:A 0.000320
*RES
1 src_reg:Q u_drv:A 0.007678
*END

*D_NET t_out 0.077828
*CONN
*I u_tap:X O
*P t_out O
*CAP
1 u_tap:X 0.038914
2 t_out 0.038914
*RES
1 u_tap:X t_out 0.933934
*END

