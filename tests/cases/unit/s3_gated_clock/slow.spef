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

*D_NET clk_l0 0.007661
*CONN
*I u_ckbuf_0:X O
*I u_cg_b:CLK I
*I u_cg_a:CLK I
*I spare_ff_u:CLK I
*I en_b_q_reg:CLK I
*I en_a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 u_cg_b:CLK 0.000367
3 u_cg_a:CLK 0.001578
4 spare_ff_u:CLK 0.001037
5 en_b_q_reg:CLK 0.001436
6 en_a_q_reg:CLK 0.002427
*RES
1 u_ckbuf_0:X en_a_q_reg:CLK 0.019585
2 en_a_q_reg:CLK en_b_q_reg:CLK 0.009576
3 en_b_q_reg:CLK spare_ff_u:CLK 0.024898
4 en_a_q_reg:CLK u_cg_a:CLK 0.029076
5 u_cg_a:CLK u_cg_b:CLK 0.008801
*END

*D_NET d_in 0.002508
*CONN
*P d_in I
*I w_q_reg:D I
*I r_q_reg:D I
*CAP
1 d_in 0.000817
2 w_q_reg:D 0.001254
3 r_q_reg:D 0.000437
*RES
1 d_in w_q_reg:D 0.019602
2 w_q_reg:D r_q_reg:D 0.010488
*END

*D_NET en_a 0.002508
*CONN
*P en_a I
*I en_a_q_reg:D I
*CAP
1 en_a 0.001254
2 en_a_q_reg:D 0.001254
*RES
1 en_a en_a_q_reg:D 0.030090
*END

*D_NET en_a_q 0.000763
*CONN
*I en_a_q_reg:Q O
*I u_cg_a:GATE I
*CAP
1 en_a_q_reg:Q 0.000382
2 u_cg_a:GATE 0.000382
*RES
1 en_a_q_reg:Q u_cg_a:GATE 0.009160
*END

*D_NET en_b 0.002352
*CONN
*P en_b I
*I en_b_q_reg:D I
*CAP
1 en_b 0.001176
2 en_b_q_reg:D 0.001176
*RES
1 en_b en_b_q_reg:D 0.028221
*END

*D_NET en_b_q 0.000763
*CONN
*I en_b_q_reg:Q O
*I u_cg_b:GATE I
*CAP
1 en_b_q_reg:Q 0.000382
2 u_cg_b:GATE 0.000382
*RES
1 en_b_q_reg:Q u_cg_b:GATE 0.009160
*END

*D_NET f_out 0.010347
*CONN
*I u_f_out:X O
*P f_out O
*CAP
1 u_f_out:X 0.005174
2 f_out 0.005174
*RES
1 u_f_out:X f_out 0.124169
*END

*D_NET gclk_a 0.012221
*CONN
*I u_cg_a:GCLK O
*I spare_ff_g:CLK I
*I r_q_reg:CLK I
*CAP
1 u_cg_a:GCLK 0.006110
2 spare_ff_g:CLK 0.004103
3 r_q_reg:CLK 0.002007
*RES
1 u_cg_a:GCLK r_q_reg:CLK 0.048176
2 u_cg_a:GCLK spare_ff_g:CLK 0.098473
*END

*D_NET gclk_b 0.004311
*CONN
*I u_cg_b:GCLK O
*I w_q_reg:CLK I
*CAP
1 u_cg_b:GCLK 0.002156
2 w_q_reg:CLK 0.002156
*RES
1 u_cg_b:GCLK w_q_reg:CLK 0.051733
*END

*D_NET r_out 0.012240
*CONN
*I u_r_out:X O
*P r_out O
*CAP
1 u_r_out:X 0.006120
2 r_out 0.006120
*RES
1 u_r_out:X r_out 0.146878
*END

*D_NET r_q 0.001009
*CONN
*I r_q_reg:Q O
*I u_r_out:A I
*I u_f_out:A I
*CAP
1 r_q_reg:Q 0.000276
2 u_r_out:A 0.000504
3 u_f_out:A 0.000228
*RES
1 r_q_reg:Q u_r_out:A 0.006635
2 u_r_out:A u_f_out:A 0.005472
*END

*D_NET rst_n 0.003619
*CONN
*P rst_n I
*I w_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*I en_b_q_reg:RESET_B I
*I en_a_q_reg:RESET_B I
*CAP
1 rst_n 0.000703
2 w_q_reg:RESET_B 0.000388
3 r_q_reg:RESET_B 0.000718
4 en_b_q_reg:RESET_B 0.001421
5 en_a_q_reg:RESET_B 0.000388
*RES
1 rst_n en_b_q_reg:RESET_B 0.016872
2 en_b_q_reg:RESET_B r_q_reg:RESET_B 0.007923
3 en_b_q_reg:RESET_B en_a_q_reg:RESET_B 0.009314
4 r_q_reg:RESET_B w_q_reg:RESET_B 0.009314
*END

*D_NET spare_hi 0.009023
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_u:RESET_B I
*I spare_ff_g:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000408
2 spare_ff_u:RESET_B 0.004512
3 spare_ff_g:RESET_B 0.004104
*RES
1 u_spare_hi:L_HI spare_ff_u:RESET_B 0.009781
2 spare_ff_u:RESET_B spare_ff_g:RESET_B 0.098496
*END

*D_NET spare_lo 0.009647
*CONN
*I u_spare_lo:L_LO O
*I spare_ff_u:D I
*I spare_ff_g:D I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000720
2 spare_ff_u:D 0.004295
3 spare_ff_g:D 0.004104
4 spare_buf_0:A 0.000529
*RES
1 u_spare_lo:L_LO spare_ff_u:D 0.004583
2 u_spare_lo:L_LO spare_buf_0:A 0.012688
3 spare_ff_u:D spare_ff_g:D 0.098496
*END

*D_NET w_out 0.011970
*CONN
*I u_w_out:X O
*P w_out O
*CAP
1 u_w_out:X 0.005985
2 w_out 0.005985
*RES
1 u_w_out:X w_out 0.143640
*END

*D_NET w_q 0.000553
*CONN
*I w_q_reg:Q O
*I u_w_out:A I
*CAP
1 w_q_reg:Q 0.000276
2 u_w_out:A 0.000276
*RES
1 w_q_reg:Q u_w_out:A 0.006635
*END

