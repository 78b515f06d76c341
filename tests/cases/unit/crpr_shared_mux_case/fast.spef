*SPEF "IEEE 1481-1998"
*DESIGN "crpr_shared_mux_case"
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

*D_NET a_in 0.006177
*CONN
*P a_in I
*I near_reg:D I
*CAP
1 a_in 0.003089
2 near_reg:D 0.003089
*RES
1 a_in near_reg:D 0.074047
*END

*D_NET b_in 0.000505
*CONN
*P b_in I
*I far_reg:D I
*CAP
1 b_in 0.000253
2 far_reg:D 0.000253
*RES
1 b_in far_reg:D 0.006054
*END

*D_NET cap_d 0.001826
*CONN
*I u_cap_buf:X O
*I cap_reg:D I
*CAP
1 u_cap_buf:X 0.000913
2 cap_reg:D 0.000913
*RES
1 u_cap_buf:X cap_reg:D 0.021884
*END

*D_NET ck_a0 0.001026
*CONN
*I u_ck_a0:X O
*I u_ck_mux:A0 I
*CAP
1 u_ck_a0:X 0.000513
2 u_ck_mux:A0 0.000513
*RES
1 u_ck_a0:X u_ck_mux:A0 0.012300
*END

*D_NET ck_a1 0.000302
*CONN
*I u_ck_a1:X O
*I u_ck_leaf_a:A I
*CAP
1 u_ck_a1:X 0.000151
2 u_ck_leaf_a:A 0.000151
*RES
1 u_ck_a1:X u_ck_leaf_a:A 0.003623
*END

*D_NET ck_b0 0.000771
*CONN
*I u_ck_b0:X O
*I u_ck_mux:A1 I
*CAP
1 u_ck_b0:X 0.000385
2 u_ck_mux:A1 0.000385
*RES
1 u_ck_b0:X u_ck_mux:A1 0.009238
*END

*D_NET ck_leaf_a 0.003961
*CONN
*I u_ck_leaf_a:X O
*I near_reg:CLK I
*I cap_reg:CLK I
*CAP
1 u_ck_leaf_a:X 0.000857
2 near_reg:CLK 0.001123
3 cap_reg:CLK 0.001980
*RES
1 u_ck_leaf_a:X cap_reg:CLK 0.020551
2 cap_reg:CLK near_reg:CLK 0.026928
*END

*D_NET ck_leaf_b 0.000959
*CONN
*I u_ck_leaf_b:X O
*I far_reg:CLK I
*CAP
1 u_ck_leaf_b:X 0.000480
2 far_reg:CLK 0.000480
*RES
1 u_ck_leaf_b:X far_reg:CLK 0.011500
*END

*D_NET ck_mux 0.000966
*CONN
*I u_ck_mux:X O
*I u_ck_trunk:A I
*CAP
1 u_ck_mux:X 0.000483
2 u_ck_trunk:A 0.000483
*RES
1 u_ck_mux:X u_ck_trunk:A 0.011585
*END

*D_NET ck_trunk 0.002086
*CONN
*I u_ck_trunk:X O
*I u_ck_leaf_b:A I
*I u_ck_a1:A I
*CAP
1 u_ck_trunk:X 0.001043
2 u_ck_leaf_b:A 0.000302
3 u_ck_a1:A 0.000741
*RES
1 u_ck_trunk:X u_ck_leaf_b:A 0.007242
2 u_ck_trunk:X u_ck_a1:A 0.017760
*END

*D_NET clk_a 0.000482
*CONN
*P clk_a I
*I u_ck_a0:A I
*CAP
1 clk_a 0.000241
2 u_ck_a0:A 0.000241
*RES
1 clk_a u_ck_a0:A 0.005774
*END

*D_NET clk_b 0.000713
*CONN
*P clk_b I
*I u_ck_b0:A I
*CAP
1 clk_b 0.000356
2 u_ck_b0:A 0.000356
*RES
1 clk_b u_ck_b0:A 0.008541
*END

*D_NET e_out 0.004529
*CONN
*I cap_reg:Q O
*P e_out O
*CAP
1 cap_reg:Q 0.002265
2 e_out 0.002265
*RES
1 cap_reg:Q e_out 0.054291
*END

*D_NET far_q 0.002591
*CONN
*I far_reg:Q O
*I u_cap_buf:A I
*CAP
1 far_reg:Q 0.001296
2 u_cap_buf:A 0.001296
*RES
1 far_reg:Q u_cap_buf:A 0.031061
*END

*D_NET n_out 0.001682
*CONN
*I u_near_buf:X O
*P n_out O
*CAP
1 u_near_buf:X 0.000841
2 n_out 0.000841
*RES
1 u_near_buf:X n_out 0.020159
*END

*D_NET near_q 0.000889
*CONN
*I near_reg:Q O
*I u_near_buf:A I
*CAP
1 near_reg:Q 0.000445
2 u_near_buf:A 0.000445
*RES
1 near_reg:Q u_near_buf:A 0.010659
*END

*D_NET rst_n 0.007822
*CONN
*P rst_n I
*I near_reg:RESET_B I
*I far_reg:RESET_B I
*I cap_reg:RESET_B I
*CAP
1 rst_n 0.002788
2 near_reg:RESET_B 0.001123
3 far_reg:RESET_B 0.000980
4 cap_reg:RESET_B 0.002931
*RES
1 rst_n far_reg:RESET_B 0.023487
2 rst_n cap_reg:RESET_B 0.043347
3 cap_reg:RESET_B near_reg:RESET_B 0.026928
*END

*D_NET sel 0.001737
*CONN
*P sel I
*I u_ck_mux:S I
*CAP
1 sel 0.000869
2 u_ck_mux:S 0.000869
*RES
1 sel u_ck_mux:S 0.020822
*END

