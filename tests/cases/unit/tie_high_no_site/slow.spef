*SPEF "IEEE 1481-1998"
*DESIGN "tie_high_no_site"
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

*D_NET clk 0.000587
*CONN
*P clk I
*I u_ckbuf_0:A I
*CAP
1 clk 0.000293
2 u_ckbuf_0:A 0.000293
*RES
1 clk u_ckbuf_0:A 0.007039
*END

*D_NET clk_l0 0.002430
*CONN
*I u_ckbuf_0:X O
*I u_q_reg:CLK I
*I t_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 u_q_reg:CLK 0.000399
3 t_q_reg:CLK 0.001215
*RES
1 u_ckbuf_0:X t_q_reg:CLK 0.019585
2 t_q_reg:CLK u_q_reg:CLK 0.009576
*END

*D_NET rst_n 0.002182
*CONN
*P rst_n I
*I u_q_reg:RESET_B I
*I t_q_reg:RESET_B I
*CAP
1 rst_n 0.000703
2 u_q_reg:RESET_B 0.001091
3 t_q_reg:RESET_B 0.000388
*RES
1 rst_n u_q_reg:RESET_B 0.016872
2 u_q_reg:RESET_B t_q_reg:RESET_B 0.009314
*END

*D_NET spare_lo 0.001224
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000255
2 spare_nand_0:B 0.000357
3 spare_nand_0:A 0.000091
4 spare_buf_0:A 0.000521
*RES
1 u_spare_lo:L_LO spare_buf_0:A 0.006110
2 spare_buf_0:A spare_nand_0:B 0.006390
3 spare_nand_0:B spare_nand_0:A 0.002189
*END

*D_NET t_in 0.002508
*CONN
*P t_in I
*I t_q_reg:D I
*CAP
1 t_in 0.001254
2 t_q_reg:D 0.001254
*RES
1 t_in t_q_reg:D 0.030090
*END

*D_NET t_out 0.007796
*CONN
*I t_q_reg:Q O
*P t_out O
*CAP
1 t_q_reg:Q 0.003898
2 t_out 0.003898
*RES
1 t_q_reg:Q t_out 0.093554
*END

*D_NET u_in 0.002352
*CONN
*P u_in I
*I u_q_reg:D I
*CAP
1 u_in 0.001176
2 u_q_reg:D 0.001176
*RES
1 u_in u_q_reg:D 0.028221
*END

*D_NET u_out 0.007796
*CONN
*I u_q_reg:Q O
*P u_out O
*CAP
1 u_q_reg:Q 0.003898
2 u_out 0.003898
*RES
1 u_q_reg:Q u_out 0.093554
*END

