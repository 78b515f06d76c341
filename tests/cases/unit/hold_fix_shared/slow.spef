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

*D_NET c_in 0.001993
*CONN
*P c_in I
*I c_q_reg:D I
*CAP
1 c_in 0.000996
2 c_q_reg:D 0.000996
*RES
1 c_in c_q_reg:D 0.023911
*END

*D_NET c_out 0.008235
*CONN
*I c_q_reg:Q O
*P c_out O
*CAP
1 c_q_reg:Q 0.004118
2 c_out 0.004118
*RES
1 c_q_reg:Q c_out 0.098821
*END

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

*D_NET clk_l0 0.013460
*CONN
*I u_ckbuf_0:X O
*I u_ckbuf_1:A I
*I l1_q_reg:CLK I
*I l0_q_reg:CLK I
*I c_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001359
2 u_ckbuf_1:A 0.004002
3 l1_q_reg:CLK 0.003323
4 l0_q_reg:CLK 0.001368
5 c_q_reg:CLK 0.003406
*RES
1 u_ckbuf_0:X c_q_reg:CLK 0.032627
2 c_q_reg:CLK u_ckbuf_1:A 0.049128
3 u_ckbuf_1:A l1_q_reg:CLK 0.046928
4 l1_q_reg:CLK l0_q_reg:CLK 0.032832
*END

*D_NET clk_l1 0.003095
*CONN
*I u_ckbuf_1:X O
*I r_q_reg:CLK I
*CAP
1 u_ckbuf_1:X 0.001548
2 r_q_reg:CLK 0.001548
*RES
1 u_ckbuf_1:X r_q_reg:CLK 0.037141
*END

*D_NET d_in 0.006608
*CONN
*P d_in I
*I u_hold_mux:A1 I
*CAP
1 d_in 0.003304
2 u_hold_mux:A1 0.003304
*RES
1 d_in u_hold_mux:A1 0.079298
*END

*D_NET l0_out 0.000409
*CONN
*I l0_q_reg:Q O
*P l0_out O
*CAP
1 l0_q_reg:Q 0.000204
2 l0_out 0.000204
*RES
1 l0_q_reg:Q l0_out 0.004908
*END

*D_NET l1_out 0.002507
*CONN
*I l1_q_reg:Q O
*P l1_out O
*CAP
1 l1_q_reg:Q 0.001253
2 l1_out 0.001253
*RES
1 l1_q_reg:Q l1_out 0.030079
*END

*D_NET n0 0.001218
*CONN
*I u_g0:X O
*I l0_q_reg:D I
*CAP
1 u_g0:X 0.000609
2 l0_q_reg:D 0.000609
*RES
1 u_g0:X l0_q_reg:D 0.014615
*END

*D_NET n1 0.001218
*CONN
*I u_g1:X O
*I l1_q_reg:D I
*CAP
1 u_g1:X 0.000609
2 l1_q_reg:D 0.000609
*RES
1 u_g1:X l1_q_reg:D 0.014615
*END

*D_NET r_d 0.003883
*CONN
*I u_hold_mux:X O
*I r_q_reg:D I
*CAP
1 u_hold_mux:X 0.001941
2 r_q_reg:D 0.001941
*RES
1 u_hold_mux:X r_q_reg:D 0.046592
*END

*D_NET r_n 0.005069
*CONN
*I u_inv:Y O
*I u_hold_mux:A0 I
*I u_g1:A I
*I u_g0:A I
*CAP
1 u_inv:Y 0.000333
2 u_hold_mux:A0 0.001337
3 u_g1:A 0.002201
4 u_g0:A 0.001197
*RES
1 u_inv:Y u_hold_mux:A0 0.008003
2 u_hold_mux:A0 u_g1:A 0.024082
3 u_g1:A u_g0:A 0.028739
*END

*D_NET r_out 0.007874
*CONN
*I r_q_reg:Q O
*I u_inv:A I
*P r_out O
*CAP
1 r_q_reg:Q 0.000223
2 u_inv:A 0.003937
3 r_out 0.003714
*RES
1 r_q_reg:Q u_inv:A 0.005347
2 u_inv:A r_out 0.089142
*END

*D_NET rst_n 0.011550
*CONN
*P rst_n I
*I r_q_reg:RESET_B I
*I l1_q_reg:RESET_B I
*I l0_q_reg:RESET_B I
*I c_q_reg:RESET_B I
*CAP
1 rst_n 0.001033
2 r_q_reg:RESET_B 0.000718
3 l1_q_reg:RESET_B 0.004024
4 l0_q_reg:RESET_B 0.001379
5 c_q_reg:RESET_B 0.004396
*RES
1 rst_n c_q_reg:RESET_B 0.024795
2 c_q_reg:RESET_B r_q_reg:RESET_B 0.017237
3 c_q_reg:RESET_B l1_q_reg:RESET_B 0.063475
4 l1_q_reg:RESET_B l0_q_reg:RESET_B 0.033094
*END

*D_NET sel 0.005471
*CONN
*P sel I
*I u_hold_mux:S I
*CAP
1 sel 0.002736
2 u_hold_mux:S 0.002736
*RES
1 sel u_hold_mux:S 0.065653
*END

*D_NET spare_hi 0.002359
*CONN
*I u_spare_hi:L_HI O
*I spare_and_0:B I
*CAP
1 u_spare_hi:L_HI 0.001180
2 spare_and_0:B 0.001180
*RES
1 u_spare_hi:L_HI spare_and_0:B 0.028312
*END

*D_NET spare_lo 0.003050
*CONN
*I u_spare_lo:L_LO O
*I spare_dly_0:A I
*I spare_buf_1:A I
*I spare_buf_0:A I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000449
2 spare_dly_0:A 0.000939
3 spare_buf_1:A 0.000586
4 spare_buf_0:A 0.000718
5 spare_and_0:A 0.000358
*RES
1 u_spare_lo:L_LO spare_dly_0:A 0.010773
2 spare_dly_0:A spare_buf_0:A 0.011753
3 spare_buf_0:A spare_buf_1:A 0.005472
4 spare_buf_1:A spare_and_0:A 0.008601
*END

*D_NET x0 0.004173
*CONN
*P x0 I
*I u_g0:B I
*CAP
1 x0 0.002087
2 u_g0:B 0.002087
*RES
1 x0 u_g0:B 0.050080
*END

*D_NET x1 0.006347
*CONN
*P x1 I
*I u_g1:B I
*CAP
1 x1 0.003173
2 u_g1:B 0.003173
*RES
1 x1 u_g1:B 0.076163
*END

*D_NET y0 0.004678
*CONN
*P y0 I
*I u_g0:C I
*CAP
1 y0 0.002339
2 u_g0:C 0.002339
*RES
1 y0 u_g0:C 0.056139
*END

*D_NET y1 0.006776
*CONN
*P y1 I
*I u_g1:C I
*CAP
1 y1 0.003388
2 u_g1:C 0.003388
*RES
1 y1 u_g1:C 0.081310
*END

