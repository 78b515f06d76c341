*SPEF "IEEE 1481-1998"
*DESIGN "inverted_state_output"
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

*D_NET a_in 0.002964
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001482
2 a_q_reg:D 0.001482
*RES
1 a_in a_q_reg:D 0.035562
*END

*D_NET a_q 0.000918
*CONN
*I a_q_reg:Q O
*I u_flag_b:A I
*I u_flag_a:A I
*CAP
1 a_q_reg:Q 0.000231
2 u_flag_b:A 0.000228
3 u_flag_a:A 0.000459
*RES
1 a_q_reg:Q u_flag_a:A 0.005540
2 u_flag_a:A u_flag_b:A 0.005472
*END

*D_NET b_in 0.003585
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.001792
2 b_q_reg:D 0.001792
*RES
1 b_in b_q_reg:D 0.043018
*END

*D_NET b_q 0.000918
*CONN
*I b_q_reg:Q O
*I u_flag_d:A I
*I u_flag_c:A I
*CAP
1 b_q_reg:Q 0.000231
2 u_flag_d:A 0.000228
3 u_flag_c:A 0.000459
*RES
1 b_q_reg:Q u_flag_c:A 0.005540
2 u_flag_c:A u_flag_d:A 0.005472
*END

*D_NET clk_a 0.000587
*CONN
*P clk_a I
*I u_ckbuf_a:A I
*CAP
1 clk_a 0.000293
2 u_ckbuf_a:A 0.000293
*RES
1 clk_a u_ckbuf_a:A 0.007039
*END

*D_NET clk_a_l0 0.005075
*CONN
*I u_ckbuf_a:X O
*I spare_ffa_1:CLK I
*I spare_ffa_0:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_a:X 0.001044
2 spare_ffa_1:CLK 0.001493
3 spare_ffa_0:CLK 0.000775
4 a_q_reg:CLK 0.001762
*RES
1 u_ckbuf_a:X a_q_reg:CLK 0.025057
2 a_q_reg:CLK spare_ffa_1:CLK 0.017237
3 spare_ffa_1:CLK spare_ffa_0:CLK 0.018605
*END

*D_NET clk_b 0.009503
*CONN
*P clk_b I
*I u_ckbuf_b:A I
*CAP
1 clk_b 0.004752
2 u_ckbuf_b:A 0.004752
*RES
1 clk_b u_ckbuf_b:A 0.114040
*END

*D_NET clk_b_l0 0.002430
*CONN
*I u_ckbuf_b:X O
*I spare_ffb_0:CLK I
*I b_q_reg:CLK I
*CAP
1 u_ckbuf_b:X 0.000816
2 spare_ffb_0:CLK 0.000399
3 b_q_reg:CLK 0.001215
*RES
1 u_ckbuf_b:X b_q_reg:CLK 0.019585
2 b_q_reg:CLK spare_ffb_0:CLK 0.009576
*END

*D_NET flag_a 0.009527
*CONN
*I u_flag_a:X O
*P flag_a O
*CAP
1 u_flag_a:X 0.004763
2 flag_a 0.004763
*RES
1 u_flag_a:X flag_a 0.114319
*END

*D_NET flag_b 0.009519
*CONN
*I u_flag_b:X O
*P flag_b O
*CAP
1 u_flag_b:X 0.004759
2 flag_b 0.004759
*RES
1 u_flag_b:X flag_b 0.114228
*END

*D_NET flag_c 0.004309
*CONN
*I u_flag_c:X O
*P flag_c O
*CAP
1 u_flag_c:X 0.002155
2 flag_c 0.002155
*RES
1 u_flag_c:X flag_c 0.051710
*END

*D_NET flag_d 0.004571
*CONN
*I u_flag_d:X O
*P flag_d O
*CAP
1 u_flag_d:X 0.002286
2 flag_d 0.002286
*RES
1 u_flag_d:X flag_d 0.054857
*END

*D_NET rst_l0 0.007193
*CONN
*I u_rstbuf_0:X O
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 u_rstbuf_0:X 0.000405
2 b_q_reg:RESET_B 0.003192
3 a_q_reg:RESET_B 0.003597
*RES
1 u_rstbuf_0:X a_q_reg:RESET_B 0.009713
2 a_q_reg:RESET_B b_q_reg:RESET_B 0.076608
*END

*D_NET rst_n 0.001683
*CONN
*P rst_n I
*I u_rstbuf_0:A I
*CAP
1 rst_n 0.000841
2 u_rstbuf_0:A 0.000841
*RES
1 rst_n u_rstbuf_0:A 0.020195
*END

*D_NET spare_hi 0.007348
*CONN
*I u_spare_hi:L_HI O
*I spare_ffb_0:RESET_B I
*I spare_ffa_1:RESET_B I
*I spare_ffa_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000938
2 spare_ffb_0:RESET_B 0.002736
3 spare_ffa_1:RESET_B 0.000539
4 spare_ffa_0:RESET_B 0.003135
*RES
1 u_spare_hi:L_HI spare_ffa_0:RESET_B 0.009587
2 u_spare_hi:L_HI spare_ffa_1:RESET_B 0.012928
3 spare_ffa_0:RESET_B spare_ffb_0:RESET_B 0.065664
*END

*D_NET spare_lo 0.009425
*CONN
*I u_spare_lo:L_LO O
*I spare_inv_0:A I
*I spare_ffb_0:D I
*I spare_ffa_1:D I
*I spare_ffa_0:D I
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000737
2 spare_inv_0:A 0.000451
3 spare_ffb_0:D 0.000435
4 spare_ffa_1:D 0.000318
5 spare_ffa_0:D 0.001492
6 spare_buf_0:A 0.001953
7 spare_and_1:B 0.001873
8 spare_and_1:A 0.000578
9 spare_and_0:B 0.000371
10 spare_and_0:A 0.001216
*RES
1 u_spare_lo:L_LO spare_ffa_1:D 0.007638
2 u_spare_lo:L_LO spare_ffa_0:D 0.010055
3 spare_ffa_0:D spare_and_0:A 0.025758
4 spare_and_0:A spare_and_0:B 0.003426
5 spare_and_0:B spare_inv_0:A 0.005483
6 spare_inv_0:A spare_buf_0:A 0.005347
7 spare_buf_0:A spare_and_1:B 0.041530
8 spare_and_1:B spare_and_1:A 0.003426
9 spare_and_1:A spare_ffb_0:D 0.010437
*END

