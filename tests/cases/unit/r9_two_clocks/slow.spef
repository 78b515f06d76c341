*SPEF "IEEE 1481-1998"
*DESIGN "r9_two_clocks"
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

*D_NET cfg_in 0.002038
*CONN
*P cfg_in I
*I u_y:A I
*CAP
1 cfg_in 0.001019
2 u_y:A 0.001019
*RES
1 cfg_in u_y:A 0.024453
*END

*D_NET eg_clk 0.000587
*CONN
*P eg_clk I
*I u_ckbuf_eg:A I
*CAP
1 eg_clk 0.000293
2 u_ckbuf_eg:A 0.000293
*RES
1 eg_clk u_ckbuf_eg:A 0.007039
*END

*D_NET eg_clk_l0 0.003456
*CONN
*I u_ckbuf_eg:X O
*I y_q_reg:CLK I
*CAP
1 u_ckbuf_eg:X 0.001728
2 y_q_reg:CLK 0.001728
*RES
1 u_ckbuf_eg:X y_q_reg:CLK 0.041473
*END

*D_NET rst_n 0.004666
*CONN
*P rst_n I
*I y_q_reg:RESET_B I
*CAP
1 rst_n 0.002333
2 y_q_reg:RESET_B 0.002333
*RES
1 rst_n y_q_reg:RESET_B 0.055997
*END

*D_NET v 0.001002
*CONN
*I u_v_buf:X O
*I u_y:B I
*CAP
1 u_v_buf:X 0.000501
2 u_y:B 0.000501
*RES
1 u_v_buf:X u_y:B 0.012021
*END

*D_NET v_in 0.001043
*CONN
*P v_in I
*I u_v_buf:A I
*CAP
1 v_in 0.000521
2 u_v_buf:A 0.000521
*RES
1 v_in u_v_buf:A 0.012512
*END

*D_NET y_d 0.001260
*CONN
*I u_y:X O
*I y_q_reg:D I
*CAP
1 u_y:X 0.000630
2 y_q_reg:D 0.000630
*RES
1 u_y:X y_q_reg:D 0.015122
*END

*D_NET y_out 0.001683
*CONN
*I u_out:X O
*P y_out O
*CAP
1 u_out:X 0.000842
2 y_out 0.000842
*RES
1 u_out:X y_out 0.020201
*END

*D_NET y_q 0.000553
*CONN
*I y_q_reg:Q O
*I u_out:A I
*CAP
1 y_q_reg:Q 0.000276
2 u_out:A 0.000276
*RES
1 y_q_reg:Q u_out:A 0.006635
*END

