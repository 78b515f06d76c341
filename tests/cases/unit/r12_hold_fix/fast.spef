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

*D_NET clk_l0 0.002894
*CONN
*I u_ckbuf_0:X O
*I x_q_reg:CLK I
*I spare_ff_0:CLK I
*I g_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 x_q_reg:CLK 0.000998
3 spare_ff_0:CLK 0.000449
4 g_q_reg:CLK 0.000777
*RES
1 u_ckbuf_0:X x_q_reg:CLK 0.016063
2 x_q_reg:CLK g_q_reg:CLK 0.007854
3 g_q_reg:CLK spare_ff_0:CLK 0.010771
*END

*D_NET flag 0.002880
*CONN
*I u_flag:X O
*P flag O
*CAP
1 u_flag:X 0.001440
2 flag 0.001440
*RES
1 u_flag:X flag 0.034520
*END

*D_NET g_b 0.000390
*CONN
*I u_g_buf:X O
*I g_q_reg:D I
*CAP
1 u_g_buf:X 0.000195
2 g_q_reg:D 0.000195
*RES
1 u_g_buf:X g_q_reg:D 0.004670
*END

*D_NET g_in 0.001661
*CONN
*P g_in I
*I u_g_buf:A I
*CAP
1 g_in 0.000831
2 u_g_buf:A 0.000831
*RES
1 g_in u_g_buf:A 0.019911
*END

*D_NET g_q 0.003449
*CONN
*I g_q_reg:Q O
*I u_out_g:A I
*CAP
1 g_q_reg:Q 0.001725
2 u_out_g:A 0.001725
*RES
1 g_q_reg:Q u_out_g:A 0.041346
*END

*D_NET out_g 0.003469
*CONN
*I u_out_g:X O
*P out_g O
*CAP
1 u_out_g:X 0.001735
2 out_g 0.001735
*RES
1 u_out_g:X out_g 0.041589
*END

*D_NET out_x 0.002874
*CONN
*I u_out_x:X O
*P out_x O
*CAP
1 u_out_x:X 0.001437
2 out_x 0.001437
*RES
1 u_out_x:X out_x 0.034445
*END

*D_NET rst_n 0.001792
*CONN
*P rst_n I
*I x_q_reg:RESET_B I
*I g_q_reg:RESET_B I
*CAP
1 rst_n 0.000577
2 x_q_reg:RESET_B 0.000319
3 g_q_reg:RESET_B 0.000896
*RES
1 rst_n g_q_reg:RESET_B 0.013838
2 g_q_reg:RESET_B x_q_reg:RESET_B 0.007639
*END

*D_NET spare_hi 0.000656
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000328
2 spare_ff_0:RESET_B 0.000328
*RES
1 u_spare_hi:L_HI spare_ff_0:RESET_B 0.007863
*END

*D_NET spare_lo 0.003067
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_ff_0:D I
*I spare_dly_0:A I
*I spare_buf_1:A I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000344
2 spare_nand_0:B 0.000293
3 spare_nand_0:A 0.000075
4 spare_ff_0:D 0.000688
5 spare_dly_0:A 0.000365
6 spare_buf_1:A 0.000406
7 spare_buf_0:A 0.000896
*RES
1 u_spare_lo:L_LO spare_ff_0:D 0.008247
2 spare_ff_0:D spare_buf_0:A 0.008247
3 spare_buf_0:A spare_buf_1:A 0.004488
4 spare_buf_1:A spare_nand_0:B 0.005241
5 spare_nand_0:B spare_nand_0:A 0.001795
6 spare_buf_0:A spare_dly_0:A 0.008742
*END

*D_NET x_in 0.002059
*CONN
*P x_in I
*I x_q_reg:D I
*CAP
1 x_in 0.001029
2 x_q_reg:D 0.001029
*RES
1 x_in x_q_reg:D 0.024679
*END

*D_NET x_q 0.003824
*CONN
*I x_q_reg:Q O
*I u_out_x:A I
*I u_flag:A I
*CAP
1 x_q_reg:Q 0.001725
2 u_out_x:A 0.000187
3 u_flag:A 0.001912
*RES
1 x_q_reg:Q u_flag:A 0.041346
2 u_flag:A u_out_x:A 0.004488
*END

