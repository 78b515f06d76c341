*SPEF "IEEE 1481-1998"
*DESIGN "crpr_shared_root"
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

*D_NET b_in 0.001844
*CONN
*P b_in I
*I far_reg:D I
*CAP
1 b_in 0.000922
2 far_reg:D 0.000922
*RES
1 b_in far_reg:D 0.022099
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

*D_NET ck_a1 0.000302
*CONN
*I u_ck_a1:X O
*I u_ck_a2:A I
*CAP
1 u_ck_a1:X 0.000151
2 u_ck_a2:A 0.000151
*RES
1 u_ck_a1:X u_ck_a2:A 0.003623
*END

*D_NET ck_a2 0.000302
*CONN
*I u_ck_a2:X O
*I u_ck_leaf_a:A I
*CAP
1 u_ck_a2:X 0.000151
2 u_ck_leaf_a:A 0.000151
*RES
1 u_ck_a2:X u_ck_leaf_a:A 0.003623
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

*D_NET ck_leaf_b 0.001340
*CONN
*I u_ck_leaf_b:X O
*I far_reg:CLK I
*CAP
1 u_ck_leaf_b:X 0.000670
2 far_reg:CLK 0.000670
*RES
1 u_ck_leaf_b:X far_reg:CLK 0.016063
*END

*D_NET ck_root 0.000302
*CONN
*I u_ck_root:X O
*I u_ck_trunk:A I
*CAP
1 u_ck_root:X 0.000151
2 u_ck_trunk:A 0.000151
*RES
1 u_ck_root:X u_ck_trunk:A 0.003623
*END

*D_NET ck_trunk 0.001554
*CONN
*I u_ck_trunk:X O
*I u_ck_leaf_b:A I
*I u_ck_a1:A I
*CAP
1 u_ck_trunk:X 0.000777
2 u_ck_leaf_b:A 0.000626
3 u_ck_a1:A 0.000151
*RES
1 u_ck_trunk:X u_ck_a1:A 0.003623
2 u_ck_trunk:X u_ck_leaf_b:A 0.015002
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

*D_NET f_out 0.001682
*CONN
*I u_far_buf:X O
*P f_out O
*CAP
1 u_far_buf:X 0.000841
2 f_out 0.000841
*RES
1 u_far_buf:X f_out 0.020159
*END

*D_NET far_d 0.003453
*CONN
*I u_far_dly:X O
*I u_far_buf:A I
*CAP
1 u_far_dly:X 0.001726
2 u_far_buf:A 0.001726
*RES
1 u_far_dly:X u_far_buf:A 0.041388
*END

*D_NET far_q 0.000452
*CONN
*I far_reg:Q O
*I u_far_dly:A I
*CAP
1 far_reg:Q 0.000226
2 u_far_dly:A 0.000226
*RES
1 far_reg:Q u_far_dly:A 0.005418
*END

*D_NET near_q 0.003441
*CONN
*I near_reg:Q O
*I u_cap_buf:A I
*CAP
1 near_reg:Q 0.001721
2 u_cap_buf:A 0.001721
*RES
1 near_reg:Q u_cap_buf:A 0.041252
*END

*D_NET rst_n 0.006994
*CONN
*P rst_n I
*I near_reg:RESET_B I
*I far_reg:RESET_B I
*I cap_reg:RESET_B I
*CAP
1 rst_n 0.001035
2 near_reg:RESET_B 0.001123
3 far_reg:RESET_B 0.002374
4 cap_reg:RESET_B 0.002462
*RES
1 rst_n far_reg:RESET_B 0.024824
2 far_reg:RESET_B cap_reg:RESET_B 0.032089
3 cap_reg:RESET_B near_reg:RESET_B 0.026928
*END

