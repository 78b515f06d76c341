*SPEF "IEEE 1481-1998"
*DESIGN "t1_crpr_side_branch"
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

*D_NET a_in 0.007675
*CONN
*P a_in I
*I near_reg:D I
*CAP
1 a_in 0.003837
2 near_reg:D 0.003837
*RES
1 a_in near_reg:D 0.091999
*END

*D_NET b_in 0.001556
*CONN
*P b_in I
*I far_reg:D I
*CAP
1 b_in 0.000778
2 far_reg:D 0.000778
*RES
1 b_in far_reg:D 0.018658
*END

*D_NET cap_d 0.001533
*CONN
*I u_cap_and:X O
*I cap_reg:D I
*CAP
1 u_cap_and:X 0.000767
2 cap_reg:D 0.000767
*RES
1 u_cap_and:X cap_reg:D 0.018377
*END

*D_NET ck_far 0.001490
*CONN
*I u_ck_far:X O
*I far_reg:CLK I
*CAP
1 u_ck_far:X 0.000745
2 far_reg:CLK 0.000745
*RES
1 u_ck_far:X far_reg:CLK 0.017858
*END

*D_NET ck_long_1 0.000302
*CONN
*I u_ck_long_1:X O
*I u_ck_long_2:A I
*CAP
1 u_ck_long_1:X 0.000151
2 u_ck_long_2:A 0.000151
*RES
1 u_ck_long_1:X u_ck_long_2:A 0.003623
*END

*D_NET ck_long_2 0.000302
*CONN
*I u_ck_long_2:X O
*I u_ck_long_3:A I
*CAP
1 u_ck_long_2:X 0.000151
2 u_ck_long_3:A 0.000151
*RES
1 u_ck_long_2:X u_ck_long_3:A 0.003623
*END

*D_NET ck_long_3 0.000302
*CONN
*I u_ck_long_3:X O
*I u_ck_long_4:A I
*CAP
1 u_ck_long_3:X 0.000151
2 u_ck_long_4:A 0.000151
*RES
1 u_ck_long_3:X u_ck_long_4:A 0.003623
*END

*D_NET ck_long_4 0.000302
*CONN
*I u_ck_long_4:X O
*I u_ck_long_5:A I
*CAP
1 u_ck_long_4:X 0.000151
2 u_ck_long_5:A 0.000151
*RES
1 u_ck_long_4:X u_ck_long_5:A 0.003623
*END

*D_NET ck_long_5 0.000302
*CONN
*I u_ck_long_5:X O
*I u_ck_near:A I
*CAP
1 u_ck_long_5:X 0.000151
2 u_ck_near:A 0.000151
*RES
1 u_ck_long_5:X u_ck_near:A 0.003623
*END

*D_NET ck_near 0.004710
*CONN
*I u_ck_near:X O
*I near_reg:CLK I
*I cap_reg:CLK I
*CAP
1 u_ck_near:X 0.001044
2 near_reg:CLK 0.001310
3 cap_reg:CLK 0.002355
*RES
1 u_ck_near:X cap_reg:CLK 0.025039
2 cap_reg:CLK near_reg:CLK 0.031416
*END

*D_NET ck_root 0.001482
*CONN
*I u_ck_root:X O
*I u_ck_short_1:A I
*I u_ck_long_1:A I
*CAP
1 u_ck_root:X 0.000151
2 u_ck_short_1:A 0.000590
3 u_ck_long_1:A 0.000741
*RES
1 u_ck_root:X u_ck_long_1:A 0.003623
2 u_ck_long_1:A u_ck_short_1:A 0.014137
*END

*D_NET ck_short_1 0.000604
*CONN
*I u_ck_short_1:X O
*I u_ck_far:A I
*CAP
1 u_ck_short_1:X 0.000302
2 u_ck_far:A 0.000302
*RES
1 u_ck_short_1:X u_ck_far:A 0.007242
*END

*D_NET clk 0.000482
*CONN
*P clk I
*I u_ck_root:A I
*CAP
1 clk 0.000241
2 u_ck_root:A 0.000241
*RES
1 clk u_ck_root:A 0.005774
*END

*D_NET e_out 0.009396
*CONN
*I cap_reg:Q O
*P e_out O
*CAP
1 cap_reg:Q 0.004698
2 e_out 0.004698
*RES
1 cap_reg:Q e_out 0.112635
*END

*D_NET far_q 0.000898
*CONN
*I far_reg:Q O
*I u_far_dly:A I
*CAP
1 far_reg:Q 0.000449
2 u_far_dly:A 0.000449
*RES
1 far_reg:Q u_far_dly:A 0.010767
*END

*D_NET n_far 0.002843
*CONN
*I u_far_buf:X O
*I u_cap_and:B I
*CAP
1 u_far_buf:X 0.001421
2 u_cap_and:B 0.001421
*RES
1 u_far_buf:X u_cap_and:B 0.034076
*END

*D_NET n_far_dly 0.001921
*CONN
*I u_far_dly:X O
*I u_far_inv:A I
*CAP
1 u_far_dly:X 0.000961
2 u_far_inv:A 0.000961
*RES
1 u_far_dly:X u_far_inv:A 0.023029
*END

*D_NET n_far_inv 0.001828
*CONN
*I u_far_inv:Y O
*I u_far_buf:A I
*CAP
1 u_far_inv:Y 0.000914
2 u_far_buf:A 0.000914
*RES
1 u_far_inv:Y u_far_buf:A 0.021907
*END

*D_NET n_near 0.002541
*CONN
*I u_near_buf:X O
*I u_cap_and:A I
*CAP
1 u_near_buf:X 0.001271
2 u_cap_and:A 0.001271
*RES
1 u_near_buf:X u_cap_and:A 0.030462
*END

*D_NET near_q 0.002972
*CONN
*I near_reg:Q O
*I u_near_buf:A I
*CAP
1 near_reg:Q 0.001486
2 u_near_buf:A 0.001486
*RES
1 near_reg:Q u_near_buf:A 0.035624
*END

*D_NET rst_n 0.007408
*CONN
*P rst_n I
*I near_reg:RESET_B I
*I far_reg:RESET_B I
*I cap_reg:RESET_B I
*CAP
1 rst_n 0.000390
2 near_reg:RESET_B 0.001310
3 far_reg:RESET_B 0.002393
4 cap_reg:RESET_B 0.003314
*RES
1 rst_n far_reg:RESET_B 0.009350
2 far_reg:RESET_B cap_reg:RESET_B 0.048031
3 cap_reg:RESET_B near_reg:RESET_B 0.031416
*END

*D_NET spare_lo 0.005790
*CONN
*I u_spare_lo:L_LO O
*I spare_inv_0:A I
*CAP
1 u_spare_lo:L_LO 0.002895
2 spare_inv_0:A 0.002895
*RES
1 u_spare_lo:L_LO spare_inv_0:A 0.069405
*END

