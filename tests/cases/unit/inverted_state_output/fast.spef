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

*D_NET a_in 0.002433
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001217
2 a_q_reg:D 0.001217
*RES
1 a_in a_q_reg:D 0.029167
*END

*D_NET a_q 0.000753
*CONN
*I a_q_reg:Q O
*I u_flag_b:A I
*I u_flag_a:A I
*CAP
1 a_q_reg:Q 0.000190
2 u_flag_b:A 0.000187
3 u_flag_a:A 0.000377
*RES
1 a_q_reg:Q u_flag_a:A 0.004544
2 u_flag_a:A u_flag_b:A 0.004488
*END

*D_NET b_in 0.002943
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.001472
2 b_q_reg:D 0.001472
*RES
1 b_in b_q_reg:D 0.035282
*END

*D_NET b_q 0.000753
*CONN
*I b_q_reg:Q O
*I u_flag_d:A I
*I u_flag_c:A I
*CAP
1 b_q_reg:Q 0.000190
2 u_flag_d:A 0.000187
3 u_flag_c:A 0.000377
*RES
1 b_q_reg:Q u_flag_c:A 0.004544
2 u_flag_c:A u_flag_d:A 0.004488
*END

*D_NET clk_a 0.000482
*CONN
*P clk_a I
*I u_ckbuf_a:A I
*CAP
1 clk_a 0.000241
2 u_ckbuf_a:A 0.000241
*RES
1 clk_a u_ckbuf_a:A 0.005774
*END

*D_NET clk_a_l0 0.004167
*CONN
*I u_ckbuf_a:X O
*I spare_ffa_1:CLK I
*I spare_ffa_0:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_a:X 0.000857
2 spare_ffa_1:CLK 0.001226
3 spare_ffa_0:CLK 0.000636
4 a_q_reg:CLK 0.001447
*RES
1 u_ckbuf_a:X a_q_reg:CLK 0.020551
2 a_q_reg:CLK spare_ffa_1:CLK 0.014137
3 spare_ffa_1:CLK spare_ffa_0:CLK 0.015259
*END

*D_NET clk_b 0.007803
*CONN
*P clk_b I
*I u_ckbuf_b:A I
*CAP
1 clk_b 0.003901
2 u_ckbuf_b:A 0.003901
*RES
1 clk_b u_ckbuf_b:A 0.093533
*END

*D_NET clk_b_l0 0.001995
*CONN
*I u_ckbuf_b:X O
*I spare_ffb_0:CLK I
*I b_q_reg:CLK I
*CAP
1 u_ckbuf_b:X 0.000670
2 spare_ffb_0:CLK 0.000328
3 b_q_reg:CLK 0.000998
*RES
1 u_ckbuf_b:X b_q_reg:CLK 0.016063
2 b_q_reg:CLK spare_ffb_0:CLK 0.007854
*END

*D_NET flag_a 0.007822
*CONN
*I u_flag_a:X O
*P flag_a O
*CAP
1 u_flag_a:X 0.003911
2 flag_a 0.003911
*RES
1 u_flag_a:X flag_a 0.093762
*END

*D_NET flag_b 0.007816
*CONN
*I u_flag_b:X O
*P flag_b O
*CAP
1 u_flag_b:X 0.003908
2 flag_b 0.003908
*RES
1 u_flag_b:X flag_b 0.093687
*END

*D_NET flag_c 0.003538
*CONN
*I u_flag_c:X O
*P flag_c O
*CAP
1 u_flag_c:X 0.001769
2 flag_c 0.001769
*RES
1 u_flag_c:X flag_c 0.042412
*END

*D_NET flag_d 0.003753
*CONN
*I u_flag_d:X O
*P flag_d O
*CAP
1 u_flag_d:X 0.001877
2 flag_d 0.001877
*RES
1 u_flag_d:X flag_d 0.044992
*END

*D_NET rst_l0 0.005906
*CONN
*I u_rstbuf_0:X O
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 u_rstbuf_0:X 0.000332
2 b_q_reg:RESET_B 0.002621
3 a_q_reg:RESET_B 0.002953
*RES
1 u_rstbuf_0:X a_q_reg:RESET_B 0.007966
2 a_q_reg:RESET_B b_q_reg:RESET_B 0.062832
*END

*D_NET rst_n 0.001382
*CONN
*P rst_n I
*I u_rstbuf_0:A I
*CAP
1 rst_n 0.000691
2 u_rstbuf_0:A 0.000691
*RES
1 rst_n u_rstbuf_0:A 0.016564
*END

*D_NET spare_hi 0.006033
*CONN
*I u_spare_hi:L_HI O
*I spare_ffb_0:RESET_B I
*I spare_ffa_1:RESET_B I
*I spare_ffa_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000770
2 spare_ffb_0:RESET_B 0.002246
3 spare_ffa_1:RESET_B 0.000442
4 spare_ffa_0:RESET_B 0.002574
*RES
1 u_spare_hi:L_HI spare_ffa_0:RESET_B 0.007863
2 u_spare_hi:L_HI spare_ffa_1:RESET_B 0.010603
3 spare_ffa_0:RESET_B spare_ffb_0:RESET_B 0.053856
*END

*D_NET spare_lo 0.007738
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
1 u_spare_lo:L_LO 0.000605
2 spare_inv_0:A 0.000371
3 spare_ffb_0:D 0.000357
4 spare_ffa_1:D 0.000261
5 spare_ffa_0:D 0.001225
6 spare_buf_0:A 0.001604
7 spare_and_1:B 0.001538
8 spare_and_1:A 0.000474
9 spare_and_0:B 0.000305
10 spare_and_0:A 0.000998
*RES
1 u_spare_lo:L_LO spare_ffa_1:D 0.006265
2 u_spare_lo:L_LO spare_ffa_0:D 0.008247
3 spare_ffa_0:D spare_and_0:A 0.021126
4 spare_and_0:A spare_and_0:B 0.002810
5 spare_and_0:B spare_inv_0:A 0.004497
6 spare_inv_0:A spare_buf_0:A 0.004385
7 spare_buf_0:A spare_and_1:B 0.034062
8 spare_and_1:B spare_and_1:A 0.002810
9 spare_and_1:A spare_ffb_0:D 0.008560
*END

