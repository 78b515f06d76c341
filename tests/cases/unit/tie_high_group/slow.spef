*SPEF "IEEE 1481-1998"
*DESIGN "tie_high_group"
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

*D_NET a_in 0.005785
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.002893
2 a_q_reg:D 0.002893
*RES
1 a_in a_q_reg:D 0.069420
*END

*D_NET a_out 0.004878
*CONN
*I a_q_reg:Q O
*P a_out O
*CAP
1 a_q_reg:Q 0.002439
2 a_out 0.002439
*RES
1 a_q_reg:Q a_out 0.058533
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

*D_NET clk_l0 0.012143
*CONN
*I u_ckbuf_0:X O
*I r_q_reg:CLK I
*I l1_q_reg:CLK I
*I l0_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 r_q_reg:CLK 0.003392
3 l1_q_reg:CLK 0.002679
4 l0_q_reg:CLK 0.000319
5 a_q_reg:CLK 0.004936
*RES
1 u_ckbuf_0:X r_q_reg:CLK 0.019585
2 r_q_reg:CLK a_q_reg:CLK 0.061834
3 a_q_reg:CLK l1_q_reg:CLK 0.056635
4 l1_q_reg:CLK l0_q_reg:CLK 0.007661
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

*D_NET l0_out 0.000956
*CONN
*I l0_q_reg:Q O
*P l0_out O
*CAP
1 l0_q_reg:Q 0.000478
2 l0_out 0.000478
*RES
1 l0_q_reg:Q l0_out 0.011474
*END

*D_NET l1_out 0.000956
*CONN
*I l1_q_reg:Q O
*P l1_out O
*CAP
1 l1_q_reg:Q 0.000478
2 l1_out 0.000478
*RES
1 l1_q_reg:Q l1_out 0.011474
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

*D_NET r_n 0.005630
*CONN
*I u_inv:Y O
*I u_hold_mux:A0 I
*I l1_q_reg:D I
*I l0_q_reg:D I
*CAP
1 u_inv:Y 0.000333
2 u_hold_mux:A0 0.002534
3 l1_q_reg:D 0.000281
4 l0_q_reg:D 0.002481
*RES
1 u_inv:Y u_hold_mux:A0 0.008003
2 u_hold_mux:A0 l0_q_reg:D 0.052805
3 l0_q_reg:D l1_q_reg:D 0.006749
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

*D_NET rst_n 0.012613
*CONN
*P rst_n I
*I r_q_reg:RESET_B I
*I l1_q_reg:RESET_B I
*I l0_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.001062
2 r_q_reg:RESET_B 0.003628
3 l1_q_reg:RESET_B 0.002679
4 l0_q_reg:RESET_B 0.000330
5 a_q_reg:RESET_B 0.004914
*RES
1 rst_n r_q_reg:RESET_B 0.025490
2 r_q_reg:RESET_B a_q_reg:RESET_B 0.061571
3 a_q_reg:RESET_B l1_q_reg:RESET_B 0.056373
4 l1_q_reg:RESET_B l0_q_reg:RESET_B 0.007923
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

*D_NET spare_lo 0.001877
*CONN
*I u_spare_lo:L_LO O
*I spare_dly_0:A I
*I spare_buf_1:A I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000221
2 spare_dly_0:A 0.000711
3 spare_buf_1:A 0.000228
4 spare_buf_0:A 0.000718
*RES
1 u_spare_lo:L_LO spare_dly_0:A 0.005301
2 spare_dly_0:A spare_buf_0:A 0.011753
3 spare_buf_0:A spare_buf_1:A 0.005472
*END

