*SPEF "IEEE 1481-1998"
*DESIGN "hold_fix_shared"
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

*D_NET c_in 0.001636
*CONN
*P c_in I
*I c_q_reg:D I
*CAP
1 c_in 0.000818
2 c_q_reg:D 0.000818
*RES
1 c_in c_q_reg:D 0.019612
*END

*D_NET c_out 0.006761
*CONN
*I c_q_reg:Q O
*P c_out O
*CAP
1 c_q_reg:Q 0.003381
2 c_out 0.003381
*RES
1 c_q_reg:Q c_out 0.081050
*END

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

*D_NET clk_l0 0.011051
*CONN
*I u_ckbuf_0:X O
*I u_ckbuf_1:A I
*I l1_q_reg:CLK I
*I l0_q_reg:CLK I
*I c_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001116
2 u_ckbuf_1:A 0.003286
3 l1_q_reg:CLK 0.002729
4 l0_q_reg:CLK 0.001123
5 c_q_reg:CLK 0.002797
*RES
1 u_ckbuf_0:X c_q_reg:CLK 0.026760
2 c_q_reg:CLK u_ckbuf_1:A 0.040294
3 u_ckbuf_1:A l1_q_reg:CLK 0.038489
4 l1_q_reg:CLK l0_q_reg:CLK 0.026928
*END

*D_NET clk_l1 0.002541
*CONN
*I u_ckbuf_1:X O
*I r_q_reg:CLK I
*CAP
1 u_ckbuf_1:X 0.001271
2 r_q_reg:CLK 0.001271
*RES
1 u_ckbuf_1:X r_q_reg:CLK 0.030462
*END

*D_NET d_in 0.005426
*CONN
*P d_in I
*I u_hold_mux:A1 I
*CAP
1 d_in 0.002713
2 u_hold_mux:A1 0.002713
*RES
1 d_in u_hold_mux:A1 0.065039
*END

*D_NET l0_out 0.000336
*CONN
*I l0_q_reg:Q O
*P l0_out O
*CAP
1 l0_q_reg:Q 0.000168
2 l0_out 0.000168
*RES
1 l0_q_reg:Q l0_out 0.004025
*END

*D_NET l1_out 0.002058
*CONN
*I l1_q_reg:Q O
*P l1_out O
*CAP
1 l1_q_reg:Q 0.001029
2 l1_out 0.001029
*RES
1 l1_q_reg:Q l1_out 0.024670
*END

*D_NET n0 0.001000
*CONN
*I u_g0:X O
*I l0_q_reg:D I
*CAP
1 u_g0:X 0.000500
2 l0_q_reg:D 0.000500
*RES
1 u_g0:X l0_q_reg:D 0.011987
*END

*D_NET n1 0.001000
*CONN
*I u_g1:X O
*I l1_q_reg:D I
*CAP
1 u_g1:X 0.000500
2 l1_q_reg:D 0.000500
*RES
1 u_g1:X l1_q_reg:D 0.011987
*END

*D_NET r_d 0.003188
*CONN
*I u_hold_mux:X O
*I r_q_reg:D I
*CAP
1 u_hold_mux:X 0.001594
2 r_q_reg:D 0.001594
*RES
1 u_hold_mux:X r_q_reg:D 0.038213
*END

*D_NET r_n 0.004162
*CONN
*I u_inv:Y O
*I u_hold_mux:A0 I
*I u_g1:A I
*I u_g0:A I
*CAP
1 u_inv:Y 0.000274
2 u_hold_mux:A0 0.001098
3 u_g1:A 0.001807
4 u_g0:A 0.000983
*RES
1 u_inv:Y u_hold_mux:A0 0.006564
2 u_hold_mux:A0 u_g1:A 0.019752
3 u_g1:A u_g0:A 0.023571
*END

*D_NET r_out 0.006465
*CONN
*I r_q_reg:Q O
*I u_inv:A I
*P r_out O
*CAP
1 r_q_reg:Q 0.000183
2 u_inv:A 0.003233
3 r_out 0.003050
*RES
1 r_q_reg:Q u_inv:A 0.004385
2 u_inv:A r_out 0.073112
*END

*D_NET rst_n 0.009483
*CONN
*P rst_n I
*I r_q_reg:RESET_B I
*I l1_q_reg:RESET_B I
*I l0_q_reg:RESET_B I
*I c_q_reg:RESET_B I
*CAP
1 rst_n 0.000848
2 r_q_reg:RESET_B 0.000590
3 l1_q_reg:RESET_B 0.003304
4 l0_q_reg:RESET_B 0.001132
5 c_q_reg:RESET_B 0.003609
*RES
1 rst_n c_q_reg:RESET_B 0.020336
2 c_q_reg:RESET_B r_q_reg:RESET_B 0.014137
3 c_q_reg:RESET_B l1_q_reg:RESET_B 0.052061
4 l1_q_reg:RESET_B l0_q_reg:RESET_B 0.027143
*END

*D_NET sel 0.004492
*CONN
*P sel I
*I u_hold_mux:S I
*CAP
1 sel 0.002246
2 u_hold_mux:S 0.002246
*RES
1 sel u_hold_mux:S 0.053847
*END

*D_NET spare_hi 0.001937
*CONN
*I u_spare_hi:L_HI O
*I spare_and_0:B I
*CAP
1 u_spare_hi:L_HI 0.000969
2 spare_and_0:B 0.000969
*RES
1 u_spare_hi:L_HI spare_and_0:B 0.023221
*END

*D_NET spare_lo 0.002504
*CONN
*I u_spare_lo:L_LO O
*I spare_dly_0:A I
*I spare_buf_1:A I
*I spare_buf_0:A I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000369
2 spare_dly_0:A 0.000771
3 spare_buf_1:A 0.000481
4 spare_buf_0:A 0.000589
5 spare_and_0:A 0.000294
*RES
1 u_spare_lo:L_LO spare_dly_0:A 0.008836
2 spare_dly_0:A spare_buf_0:A 0.009640
3 spare_buf_0:A spare_buf_1:A 0.004488
4 spare_buf_1:A spare_and_0:A 0.007055
*END

*D_NET x0 0.003427
*CONN
*P x0 I
*I u_g0:B I
*CAP
1 x0 0.001713
2 u_g0:B 0.001713
*RES
1 x0 u_g0:B 0.041075
*END

*D_NET x1 0.005211
*CONN
*P x1 I
*I u_g1:B I
*CAP
1 x1 0.002606
2 u_g1:B 0.002606
*RES
1 x1 u_g1:B 0.062467
*END

*D_NET y0 0.003841
*CONN
*P y0 I
*I u_g0:C I
*CAP
1 y0 0.001921
2 u_g0:C 0.001921
*RES
1 y0 u_g0:C 0.046044
*END

*D_NET y1 0.005563
*CONN
*P y1 I
*I u_g1:C I
*CAP
1 y1 0.002782
2 u_g1:C 0.002782
*RES
1 y1 u_g1:C 0.066689
*END

