*SPEF "IEEE 1481-1998"
*DESIGN "removed_load"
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

*D_NET clk_l0 0.011544
*CONN
*I u_ckbuf_0:X O
*I u_ckbuf_1:A I
*I s_q_reg:CLK I
*I l1_q_reg:CLK I
*I l0_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001359
2 u_ckbuf_1:A 0.004094
3 s_q_reg:CLK 0.003406
4 l1_q_reg:CLK 0.000319
5 l0_q_reg:CLK 0.002366
*RES
1 u_ckbuf_0:X s_q_reg:CLK 0.032627
2 s_q_reg:CLK u_ckbuf_1:A 0.049128
3 u_ckbuf_1:A l0_q_reg:CLK 0.049117
4 l0_q_reg:CLK l1_q_reg:CLK 0.007661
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

*D_NET l0_out 0.002045
*CONN
*I l0_q_reg:Q O
*P l0_out O
*CAP
1 l0_q_reg:Q 0.001022
2 l0_out 0.001022
*RES
1 l0_q_reg:Q l0_out 0.024538
*END

*D_NET l1_out 0.001766
*CONN
*I l1_q_reg:Q O
*P l1_out O
*CAP
1 l1_q_reg:Q 0.000883
2 l1_out 0.000883
*RES
1 l1_q_reg:Q l1_out 0.021187
*END

*D_NET m 0.006839
*CONN
*I u_mbuf:X O
*I u_s:A I
*I u_g1:A I
*CAP
1 u_mbuf:X 0.003420
2 u_s:A 0.000551
3 u_g1:A 0.002868
*RES
1 u_mbuf:X u_s:A 0.013235
2 u_mbuf:X u_g1:A 0.068833
*END

*D_NET n0 0.003260
*CONN
*I u_g0:X O
*I l0_q_reg:D I
*CAP
1 u_g0:X 0.001630
2 l0_q_reg:D 0.001630
*RES
1 u_g0:X l0_q_reg:D 0.039125
*END

*D_NET n1 0.003079
*CONN
*I u_g1:X O
*I l1_q_reg:D I
*CAP
1 u_g1:X 0.001540
2 l1_q_reg:D 0.001540
*RES
1 u_g1:X l1_q_reg:D 0.036953
*END

*D_NET p_in 0.004503
*CONN
*P p_in I
*I u_mbuf:A I
*CAP
1 p_in 0.002251
2 u_mbuf:A 0.002251
*RES
1 p_in u_mbuf:A 0.054030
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

*D_NET r_n 0.007210
*CONN
*I u_inv:Y O
*I u_hold_mux:A0 I
*I u_g0:A I
*CAP
1 u_inv:Y 0.000333
2 u_hold_mux:A0 0.003605
3 u_g0:A 0.003272
*RES
1 u_inv:Y u_hold_mux:A0 0.008003
2 u_hold_mux:A0 u_g0:A 0.078518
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

*D_NET rst_n 0.010273
*CONN
*P rst_n I
*I s_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*I l1_q_reg:RESET_B I
*I l0_q_reg:RESET_B I
*CAP
1 rst_n 0.001033
2 s_q_reg:RESET_B 0.004807
3 r_q_reg:RESET_B 0.000718
4 l1_q_reg:RESET_B 0.003385
5 l0_q_reg:RESET_B 0.000330
*RES
1 rst_n s_q_reg:RESET_B 0.024795
2 s_q_reg:RESET_B r_q_reg:RESET_B 0.017237
3 s_q_reg:RESET_B l1_q_reg:RESET_B 0.073325
4 l1_q_reg:RESET_B l0_q_reg:RESET_B 0.007923
*END

*D_NET s_d 0.003079
*CONN
*I u_s:X O
*I s_q_reg:D I
*CAP
1 u_s:X 0.001540
2 s_q_reg:D 0.001540
*RES
1 u_s:X s_q_reg:D 0.036953
*END

*D_NET s_out 0.008235
*CONN
*I s_q_reg:Q O
*P s_out O
*CAP
1 s_q_reg:Q 0.004118
2 s_out 0.004118
*RES
1 s_q_reg:Q s_out 0.098821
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

*D_NET x0 0.001513
*CONN
*P x0 I
*I u_g0:B I
*CAP
1 x0 0.000757
2 u_g0:B 0.000757
*RES
1 x0 u_g0:B 0.018160
*END

*D_NET x1 0.004055
*CONN
*P x1 I
*I u_s:B I
*CAP
1 x1 0.002028
2 u_s:B 0.002028
*RES
1 x1 u_s:B 0.048661
*END

*D_NET y0 0.001045
*CONN
*P y0 I
*I u_g0:C I
*CAP
1 y0 0.000523
2 u_g0:C 0.000523
*RES
1 y0 u_g0:C 0.012546
*END

*D_NET y1 0.001228
*CONN
*P y1 I
*I u_g1:B I
*CAP
1 y1 0.000614
2 u_g1:B 0.000614
*RES
1 y1 u_g1:B 0.014734
*END

