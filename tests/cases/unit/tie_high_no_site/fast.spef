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

*D_NET clk 0.000482
*CONN
*P clk I
*I u_ckbuf_0:A I
*CAP
1 clk 0.000241
2 u_ckbuf_0:A 0.000241
*RES
1 clk u_ckbuf_0:A 0.005774
*END

*D_NET clk_l0 0.001995
*CONN
*I u_ckbuf_0:X O
*I u_q_reg:CLK I
*I t_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 u_q_reg:CLK 0.000328
3 t_q_reg:CLK 0.000998
*RES
1 u_ckbuf_0:X t_q_reg:CLK 0.016063
2 t_q_reg:CLK u_q_reg:CLK 0.007854
*END

*D_NET rst_n 0.001792
*CONN
*P rst_n I
*I u_q_reg:RESET_B I
*I t_q_reg:RESET_B I
*CAP
1 rst_n 0.000577
2 u_q_reg:RESET_B 0.000896
3 t_q_reg:RESET_B 0.000319
*RES
1 rst_n u_q_reg:RESET_B 0.013838
2 u_q_reg:RESET_B t_q_reg:RESET_B 0.007639
*END

*D_NET spare_lo 0.001005
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000209
2 spare_nand_0:B 0.000293
3 spare_nand_0:A 0.000075
4 spare_buf_0:A 0.000428
*RES
1 u_spare_lo:L_LO spare_buf_0:A 0.005012
2 spare_buf_0:A spare_nand_0:B 0.005241
3 spare_nand_0:B spare_nand_0:A 0.001795
*END

*D_NET t_in 0.002059
*CONN
*P t_in I
*I t_q_reg:D I
*CAP
1 t_in 0.001029
2 t_q_reg:D 0.001029
*RES
1 t_in t_q_reg:D 0.024679
*END

*D_NET t_out 0.006401
*CONN
*I t_q_reg:Q O
*P t_out O
*CAP
1 t_q_reg:Q 0.003201
2 t_out 0.003201
*RES
1 t_q_reg:Q t_out 0.076731
*END

*D_NET u_in 0.001931
*CONN
*P u_in I
*I u_q_reg:D I
*CAP
1 u_in 0.000965
2 u_q_reg:D 0.000965
*RES
1 u_in u_q_reg:D 0.023146
*END

*D_NET u_out 0.006401
*CONN
*I u_q_reg:Q O
*P u_out O
*CAP
1 u_q_reg:Q 0.003201
2 u_out 0.003201
*RES
1 u_q_reg:Q u_out 0.076731
*END

