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

*D_NET cfg_in 0.001673
*CONN
*P cfg_in I
*I u_y:A I
*CAP
1 cfg_in 0.000837
2 u_y:A 0.000837
*RES
1 cfg_in u_y:A 0.020056
*END

*D_NET eg_clk 0.000482
*CONN
*P eg_clk I
*I u_ckbuf_eg:A I
*CAP
1 eg_clk 0.000241
2 u_ckbuf_eg:A 0.000241
*RES
1 eg_clk u_ckbuf_eg:A 0.005774
*END

*D_NET eg_clk_l0 0.002838
*CONN
*I u_ckbuf_eg:X O
*I y_q_reg:CLK I
*CAP
1 u_ckbuf_eg:X 0.001419
2 y_q_reg:CLK 0.001419
*RES
1 u_ckbuf_eg:X y_q_reg:CLK 0.034015
*END

*D_NET rst_n 0.003831
*CONN
*P rst_n I
*I y_q_reg:RESET_B I
*CAP
1 rst_n 0.001916
2 y_q_reg:RESET_B 0.001916
*RES
1 rst_n y_q_reg:RESET_B 0.045927
*END

*D_NET v 0.000823
*CONN
*I u_v_buf:X O
*I u_y:B I
*CAP
1 u_v_buf:X 0.000411
2 u_y:B 0.000411
*RES
1 u_v_buf:X u_y:B 0.009860
*END

*D_NET v_in 0.000856
*CONN
*P v_in I
*I u_v_buf:A I
*CAP
1 v_in 0.000428
2 u_v_buf:A 0.000428
*RES
1 v_in u_v_buf:A 0.010262
*END

*D_NET y_d 0.001035
*CONN
*I u_y:X O
*I y_q_reg:D I
*CAP
1 u_y:X 0.000517
2 y_q_reg:D 0.000517
*RES
1 u_y:X y_q_reg:D 0.012403
*END

*D_NET y_out 0.001382
*CONN
*I u_out:X O
*P y_out O
*CAP
1 u_out:X 0.000691
2 y_out 0.000691
*RES
1 u_out:X y_out 0.016568
*END

*D_NET y_q 0.000454
*CONN
*I y_q_reg:Q O
*I u_out:A I
*CAP
1 y_q_reg:Q 0.000227
2 u_out:A 0.000227
*RES
1 y_q_reg:Q u_out:A 0.005442
*END

