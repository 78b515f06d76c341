*SPEF "IEEE 1481-1998"
*DESIGN "r12_hold_fix"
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

*D_NET clk_l0 0.003525
*CONN
*I u_ckbuf_0:X O
*I x_q_reg:CLK I
*I spare_ff_0:CLK I
*I g_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 x_q_reg:CLK 0.001215
3 spare_ff_0:CLK 0.000547
4 g_q_reg:CLK 0.000946
*RES
1 u_ckbuf_0:X x_q_reg:CLK 0.019585
2 x_q_reg:CLK g_q_reg:CLK 0.009576
3 g_q_reg:CLK spare_ff_0:CLK 0.013133
*END

*D_NET flag 0.003507
*CONN
*I u_flag:X O
*P flag O
*CAP
1 u_flag:X 0.001754
2 flag 0.001754
*RES
1 u_flag:X flag 0.042089
*END

*D_NET g_b 0.000475
*CONN
*I u_g_buf:X O
*I g_q_reg:D I
*CAP
1 u_g_buf:X 0.000237
2 g_q_reg:D 0.000237
*RES
1 u_g_buf:X g_q_reg:D 0.005694
*END

*D_NET g_in 0.002023
*CONN
*P g_in I
*I u_g_buf:A I
*CAP
1 g_in 0.001012
2 u_g_buf:A 0.001012
*RES
1 g_in u_g_buf:A 0.024276
*END

*D_NET g_q 0.004201
*CONN
*I g_q_reg:Q O
*I u_out_g:A I
*CAP
1 g_q_reg:Q 0.002100
2 u_out_g:A 0.002100
*RES
1 g_q_reg:Q u_out_g:A 0.050411
*END

*D_NET out_g 0.004226
*CONN
*I u_out_g:X O
*P out_g O
*CAP
1 u_out_g:X 0.002113
2 out_g 0.002113
*RES
1 u_out_g:X out_g 0.050707
*END

*D_NET out_x 0.003500
*CONN
*I u_out_x:X O
*P out_x O
*CAP
1 u_out_x:X 0.001750
2 out_x 0.001750
*RES
1 u_out_x:X out_x 0.041998
*END

*D_NET rst_n 0.002182
*CONN
*P rst_n I
*I x_q_reg:RESET_B I
*I g_q_reg:RESET_B I
*CAP
1 rst_n 0.000703
2 x_q_reg:RESET_B 0.000388
3 g_q_reg:RESET_B 0.001091
*RES
1 rst_n g_q_reg:RESET_B 0.016872
2 g_q_reg:RESET_B x_q_reg:RESET_B 0.009314
*END

*D_NET spare_hi 0.000799
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000399
2 spare_ff_0:RESET_B 0.000399
*RES
1 u_spare_hi:L_HI spare_ff_0:RESET_B 0.009587
*END

*D_NET spare_lo 0.003735
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_ff_0:D I
*I spare_dly_0:A I
*I spare_buf_1:A I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000419
2 spare_nand_0:B 0.000357
3 spare_nand_0:A 0.000091
4 spare_ff_0:D 0.000838
5 spare_dly_0:A 0.000444
6 spare_buf_1:A 0.000494
7 spare_buf_0:A 0.001091
*RES
1 u_spare_lo:L_LO spare_ff_0:D 0.010055
2 spare_ff_0:D spare_buf_0:A 0.010055
3 spare_buf_0:A spare_buf_1:A 0.005472
4 spare_buf_1:A spare_nand_0:B 0.006390
5 spare_nand_0:B spare_nand_0:A 0.002189
6 spare_buf_0:A spare_dly_0:A 0.010659
*END

*D_NET x_in 0.002508
*CONN
*P x_in I
*I x_q_reg:D I
*CAP
1 x_in 0.001254
2 x_q_reg:D 0.001254
*RES
1 x_in x_q_reg:D 0.030090
*END

*D_NET x_q 0.004657
*CONN
*I x_q_reg:Q O
*I u_out_x:A I
*I u_flag:A I
*CAP
1 x_q_reg:Q 0.002100
2 u_out_x:A 0.000228
3 u_flag:A 0.002328
*RES
1 x_q_reg:Q u_flag:A 0.050411
2 u_flag:A u_out_x:A 0.005472
*END

