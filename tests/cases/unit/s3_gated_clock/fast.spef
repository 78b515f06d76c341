*SPEF "IEEE 1481-1998"
*DESIGN "s3_gated_clock"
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

*D_NET clk_l0 0.006290
*CONN
*I u_ckbuf_0:X O
*I u_cg_b:CLK I
*I u_cg_a:CLK I
*I spare_ff_u:CLK I
*I en_b_q_reg:CLK I
*I en_a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 u_cg_b:CLK 0.000301
3 u_cg_a:CLK 0.001296
4 spare_ff_u:CLK 0.000852
5 en_b_q_reg:CLK 0.001179
6 en_a_q_reg:CLK 0.001992
*RES
1 u_ckbuf_0:X en_a_q_reg:CLK 0.016063
2 en_a_q_reg:CLK en_b_q_reg:CLK 0.007854
3 en_b_q_reg:CLK spare_ff_u:CLK 0.020420
4 en_a_q_reg:CLK u_cg_a:CLK 0.023847
5 u_cg_a:CLK u_cg_b:CLK 0.007218
*END

*D_NET d_in 0.002059
*CONN
*P d_in I
*I w_q_reg:D I
*I r_q_reg:D I
*CAP
1 d_in 0.000671
2 w_q_reg:D 0.001029
3 r_q_reg:D 0.000359
*RES
1 d_in w_q_reg:D 0.016077
2 w_q_reg:D r_q_reg:D 0.008602
*END

*D_NET en_a 0.002059
*CONN
*P en_a I
*I en_a_q_reg:D I
*CAP
1 en_a 0.001029
2 en_a_q_reg:D 0.001029
*RES
1 en_a en_a_q_reg:D 0.024679
*END

*D_NET en_a_q 0.000627
*CONN
*I en_a_q_reg:Q O
*I u_cg_a:GATE I
*CAP
1 en_a_q_reg:Q 0.000313
2 u_cg_a:GATE 0.000313
*RES
1 en_a_q_reg:Q u_cg_a:GATE 0.007513
*END

*D_NET en_b 0.001931
*CONN
*P en_b I
*I en_b_q_reg:D I
*CAP
1 en_b 0.000965
2 en_b_q_reg:D 0.000965
*RES
1 en_b en_b_q_reg:D 0.023146
*END

*D_NET en_b_q 0.000627
*CONN
*I en_b_q_reg:Q O
*I u_cg_b:GATE I
*CAP
1 en_b_q_reg:Q 0.000313
2 u_cg_b:GATE 0.000313
*RES
1 en_b_q_reg:Q u_cg_b:GATE 0.007513
*END

*D_NET f_out 0.008496
*CONN
*I u_f_out:X O
*P f_out O
*CAP
1 u_f_out:X 0.004248
2 f_out 0.004248
*RES
1 u_f_out:X f_out 0.101840
*END

*D_NET gclk_a 0.010034
*CONN
*I u_cg_a:GCLK O
*I spare_ff_g:CLK I
*I r_q_reg:CLK I
*CAP
1 u_cg_a:GCLK 0.005017
2 spare_ff_g:CLK 0.003369
3 r_q_reg:CLK 0.001648
*RES
1 u_cg_a:GCLK r_q_reg:CLK 0.039513
2 u_cg_a:GCLK spare_ff_g:CLK 0.080765
*END

*D_NET gclk_b 0.003540
*CONN
*I u_cg_b:GCLK O
*I w_q_reg:CLK I
*CAP
1 u_cg_b:GCLK 0.001770
2 w_q_reg:CLK 0.001770
*RES
1 u_cg_b:GCLK w_q_reg:CLK 0.042430
*END

*D_NET r_out 0.010050
*CONN
*I u_r_out:X O
*P r_out O
*CAP
1 u_r_out:X 0.005025
2 r_out 0.005025
*RES
1 u_r_out:X r_out 0.120465
*END

*D_NET r_q 0.000828
*CONN
*I r_q_reg:Q O
*I u_r_out:A I
*I u_f_out:A I
*CAP
1 r_q_reg:Q 0.000227
2 u_r_out:A 0.000414
3 u_f_out:A 0.000187
*RES
1 r_q_reg:Q u_r_out:A 0.005442
2 u_r_out:A u_f_out:A 0.004488
*END

*D_NET rst_n 0.002971
*CONN
*P rst_n I
*I w_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*I en_b_q_reg:RESET_B I
*I en_a_q_reg:RESET_B I
*CAP
1 rst_n 0.000577
2 w_q_reg:RESET_B 0.000319
3 r_q_reg:RESET_B 0.000590
4 en_b_q_reg:RESET_B 0.001167
5 en_a_q_reg:RESET_B 0.000319
*RES
1 rst_n en_b_q_reg:RESET_B 0.013838
2 en_b_q_reg:RESET_B r_q_reg:RESET_B 0.006498
3 en_b_q_reg:RESET_B en_a_q_reg:RESET_B 0.007639
4 r_q_reg:RESET_B w_q_reg:RESET_B 0.007639
*END

*D_NET spare_hi 0.007408
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_u:RESET_B I
*I spare_ff_g:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000335
2 spare_ff_u:RESET_B 0.003704
3 spare_ff_g:RESET_B 0.003370
*RES
1 u_spare_hi:L_HI spare_ff_u:RESET_B 0.008022
2 spare_ff_u:RESET_B spare_ff_g:RESET_B 0.080784
*END

*D_NET spare_lo 0.007921
*CONN
*I u_spare_lo:L_LO O
*I spare_ff_u:D I
*I spare_ff_g:D I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000591
2 spare_ff_u:D 0.003526
3 spare_ff_g:D 0.003370
4 spare_buf_0:A 0.000434
*RES
1 u_spare_lo:L_LO spare_ff_u:D 0.003759
2 u_spare_lo:L_LO spare_buf_0:A 0.010407
3 spare_ff_u:D spare_ff_g:D 0.080784
*END

*D_NET w_out 0.009828
*CONN
*I u_w_out:X O
*P w_out O
*CAP
1 u_w_out:X 0.004914
2 w_out 0.004914
*RES
1 u_w_out:X w_out 0.117810
*END

*D_NET w_q 0.000454
*CONN
*I w_q_reg:Q O
*I u_w_out:A I
*CAP
1 w_q_reg:Q 0.000227
2 u_w_out:A 0.000227
*RES
1 w_q_reg:Q u_w_out:A 0.005442
*END

