*SPEF "IEEE 1481-1998"
*DESIGN "buffer_tree_metal_only"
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

*D_NET clk 0.000257
*CONN
*P clk I
*I u_ckbuf:A I
*CAP
1 clk 0.000129
2 u_ckbuf:A 0.000129
*RES
1 clk u_ckbuf:A 0.003081
*END

*D_NET clk_l0 0.022812
*CONN
*I u_ckbuf:X O
*I q9_reg:CLK I
*I q8_reg:CLK I
*I q7_reg:CLK I
*I q6_reg:CLK I
*I q5_reg:CLK I
*I q4_reg:CLK I
*I q3_reg:CLK I
*I q2_reg:CLK I
*I q1_reg:CLK I
*I q0_reg:CLK I
*CAP
1 u_ckbuf:X 0.000970
2 q9_reg:CLK 0.000590
3 q8_reg:CLK 0.000590
4 q7_reg:CLK 0.000590
5 q6_reg:CLK 0.000590
6 q5_reg:CLK 0.000590
7 q4_reg:CLK 0.002462
8 q3_reg:CLK 0.004334
9 q2_reg:CLK 0.004334
10 q1_reg:CLK 0.004334
11 q0_reg:CLK 0.003431
*RES
1 u_ckbuf:X q0_reg:CLK 0.023244
2 q0_reg:CLK q5_reg:CLK 0.014137
3 q0_reg:CLK q1_reg:CLK 0.044880
4 q1_reg:CLK q6_reg:CLK 0.014137
5 q1_reg:CLK q2_reg:CLK 0.044880
6 q2_reg:CLK q7_reg:CLK 0.014137
7 q2_reg:CLK q3_reg:CLK 0.044880
8 q3_reg:CLK q8_reg:CLK 0.014137
9 q3_reg:CLK q4_reg:CLK 0.044880
10 q4_reg:CLK q9_reg:CLK 0.014137
*END

*D_NET q0_out 0.001712
*CONN
*I q0_reg:Q O
*I u_t0:A I
*P q0_out O
*CAP
1 q0_reg:Q 0.000145
2 u_t0:A 0.000856
3 q0_out 0.000711
*RES
1 q0_reg:Q u_t0:A 0.003488
2 u_t0:A q0_out 0.017040
*END

*D_NET q1_out 0.001712
*CONN
*I q1_reg:Q O
*I u_t1:A I
*P q1_out O
*CAP
1 q1_reg:Q 0.000145
2 u_t1:A 0.000856
3 q1_out 0.000711
*RES
1 q1_reg:Q u_t1:A 0.003488
2 u_t1:A q1_out 0.017040
*END

*D_NET q2_out 0.001712
*CONN
*I q2_reg:Q O
*I u_t2:A I
*P q2_out O
*CAP
1 q2_reg:Q 0.000145
2 u_t2:A 0.000856
3 q2_out 0.000711
*RES
1 q2_reg:Q u_t2:A 0.003488
2 u_t2:A q2_out 0.017040
*END

*D_NET q3_out 0.001712
*CONN
*I q3_reg:Q O
*I u_t3:A I
*P q3_out O
*CAP
1 q3_reg:Q 0.000145
2 u_t3:A 0.000856
3 q3_out 0.000711
*RES
1 q3_reg:Q u_t3:A 0.003488
2 u_t3:A q3_out 0.017040
*END

*D_NET q4_out 0.001712
*CONN
*I q4_reg:Q O
*I u_t4:A I
*P q4_out O
*CAP
1 q4_reg:Q 0.000145
2 u_t4:A 0.000856
3 q4_out 0.000711
*RES
1 q4_reg:Q u_t4:A 0.003488
2 u_t4:A q4_out 0.017040
*END

*D_NET q5_out 0.002075
*CONN
*I q5_reg:Q O
*I u_t5:A I
*P q5_out O
*CAP
1 q5_reg:Q 0.001038
2 u_t5:A 0.000145
3 q5_out 0.000892
*RES
1 q5_reg:Q u_t5:A 0.003488
2 q5_reg:Q q5_out 0.021388
*END

*D_NET q6_out 0.002075
*CONN
*I q6_reg:Q O
*I u_t6:A I
*P q6_out O
*CAP
1 q6_reg:Q 0.001038
2 u_t6:A 0.000145
3 q6_out 0.000892
*RES
1 q6_reg:Q u_t6:A 0.003488
2 q6_reg:Q q6_out 0.021388
*END

*D_NET q7_out 0.002075
*CONN
*I q7_reg:Q O
*I u_t7:A I
*P q7_out O
*CAP
1 q7_reg:Q 0.001038
2 u_t7:A 0.000145
3 q7_out 0.000892
*RES
1 q7_reg:Q u_t7:A 0.003488
2 q7_reg:Q q7_out 0.021388
*END

*D_NET q8_out 0.002075
*CONN
*I q8_reg:Q O
*I u_t8:A I
*P q8_out O
*CAP
1 q8_reg:Q 0.001038
2 u_t8:A 0.000145
3 q8_out 0.000892
*RES
1 q8_reg:Q u_t8:A 0.003488
2 q8_reg:Q q8_out 0.021388
*END

*D_NET q9_out 0.002075
*CONN
*I q9_reg:Q O
*I u_t9:A I
*P q9_out O
*CAP
1 q9_reg:Q 0.001038
2 u_t9:A 0.000145
3 q9_out 0.000892
*RES
1 q9_reg:Q u_t9:A 0.003488
2 q9_reg:Q q9_out 0.021388
*END

*D_NET rst_l0 0.021762
*CONN
*I u_rstbuf:X O
*I q9_reg:RESET_B I
*I q8_reg:RESET_B I
*I q7_reg:RESET_B I
*I q6_reg:RESET_B I
*I q5_reg:RESET_B I
*I q4_reg:RESET_B I
*I q3_reg:RESET_B I
*I q2_reg:RESET_B I
*I q1_reg:RESET_B I
*I q0_reg:RESET_B I
*CAP
1 u_rstbuf:X 0.000445
2 q9_reg:RESET_B 0.000590
3 q8_reg:RESET_B 0.000590
4 q7_reg:RESET_B 0.000590
5 q6_reg:RESET_B 0.000590
6 q5_reg:RESET_B 0.000590
7 q4_reg:RESET_B 0.002462
8 q3_reg:RESET_B 0.004334
9 q2_reg:RESET_B 0.004334
10 q1_reg:RESET_B 0.004334
11 q0_reg:RESET_B 0.002906
*RES
1 u_rstbuf:X q0_reg:RESET_B 0.010659
2 q0_reg:RESET_B q5_reg:RESET_B 0.014137
3 q0_reg:RESET_B q1_reg:RESET_B 0.044880
4 q1_reg:RESET_B q6_reg:RESET_B 0.014137
5 q1_reg:RESET_B q2_reg:RESET_B 0.044880
6 q2_reg:RESET_B q7_reg:RESET_B 0.014137
7 q2_reg:RESET_B q3_reg:RESET_B 0.044880
8 q3_reg:RESET_B q8_reg:RESET_B 0.014137
9 q3_reg:RESET_B q4_reg:RESET_B 0.044880
10 q4_reg:RESET_B q9_reg:RESET_B 0.014137
*END

*D_NET rst_n 0.001157
*CONN
*P rst_n I
*I u_rstbuf:A I
*CAP
1 rst_n 0.000579
2 u_rstbuf:A 0.000579
*RES
1 rst_n u_rstbuf:A 0.013871
*END

*D_NET spare_lo 0.035490
*CONN
*I u_spare_lo:L_LO O
*I spare_xor_9:B I
*I spare_xor_9:A I
*I spare_xor_8:B I
*I spare_xor_8:A I
*I spare_xor_7:B I
*I spare_xor_7:A I
*I spare_xor_6:B I
*I spare_xor_6:A I
*I spare_xor_5:B I
*I spare_xor_5:A I
*I spare_xor_4:B I
*I spare_xor_4:A I
*I spare_xor_3:B I
*I spare_xor_3:A I
*I spare_xor_2:B I
*I spare_xor_2:A I
*I spare_xor_14:B I
*I spare_xor_14:A I
*I spare_xor_13:B I
*I spare_xor_13:A I
*I spare_xor_12:B I
*I spare_xor_12:A I
*I spare_xor_11:B I
*I spare_xor_11:A I
*I spare_xor_10:B I
*I spare_xor_10:A I
*I spare_xor_1:B I
*I spare_xor_1:A I
*I spare_xor_0:B I
*I spare_xor_0:A I
*I spare_nor_9:B_N I
*I spare_nor_9:A I
*I spare_nor_8:B_N I
*I spare_nor_8:A I
*I spare_nor_7:B_N I
*I spare_nor_7:A I
*I spare_nor_6:B_N I
*I spare_nor_6:A I
*I spare_nor_5:B_N I
*I spare_nor_5:A I
*I spare_nor_4:B_N I
*I spare_nor_4:A I
*I spare_nor_3:B_N I
*I spare_nor_3:A I
*I spare_nor_2:B_N I
*I spare_nor_2:A I
*I spare_nor_1:B_N I
*I spare_nor_1:A I
*I spare_nor_0:B_N I
*I spare_nor_0:A I
*I spare_buf_5:A I
*I spare_buf_4:A I
*I spare_buf_3:A I
*I spare_buf_2:A I
*I spare_buf_1:A I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000848
2 spare_xor_9:B 0.000300
3 spare_xor_9:A 0.000616
4 spare_xor_8:B 0.001145
5 spare_xor_8:A 0.000300
6 spare_xor_7:B 0.000300
7 spare_xor_7:A 0.000616
8 spare_xor_6:B 0.000133
9 spare_xor_6:A 0.000300
10 spare_xor_5:B 0.000300
11 spare_xor_5:A 0.000616
12 spare_xor_4:B 0.000133
13 spare_xor_4:A 0.000300
14 spare_xor_3:B 0.000300
15 spare_xor_3:A 0.000616
16 spare_xor_2:B 0.000370
17 spare_xor_2:A 0.000133
18 spare_xor_14:B 0.000775
19 spare_xor_14:A 0.000300
20 spare_xor_13:B 0.000300
21 spare_xor_13:A 0.000914
22 spare_xor_12:B 0.000775
23 spare_xor_12:A 0.000300
24 spare_xor_11:B 0.000300
25 spare_xor_11:A 0.000617
26 spare_xor_10:B 0.001145
27 spare_xor_10:A 0.000300
28 spare_xor_1:B 0.000370
29 spare_xor_1:A 0.000775
30 spare_xor_0:B 0.000370
31 spare_xor_0:A 0.000775
32 spare_nor_9:B_N 0.000703
33 spare_nor_9:A 0.000113
34 spare_nor_8:B_N 0.000940
35 spare_nor_8:A 0.000784
36 spare_nor_7:B_N 0.000940
37 spare_nor_7:A 0.000113
38 spare_nor_6:B_N 0.000940
39 spare_nor_6:A 0.000113
40 spare_nor_5:B_N 0.000703
41 spare_nor_5:A 0.000113
42 spare_nor_4:B_N 0.001715
43 spare_nor_4:A 0.000113
44 spare_nor_3:B_N 0.001715
45 spare_nor_3:A 0.000597
46 spare_nor_2:B_N 0.000703
47 spare_nor_2:A 0.000597
48 spare_nor_1:B_N 0.000703
49 spare_nor_1:A 0.000597
50 spare_nor_0:B_N 0.001551
51 spare_nor_0:A 0.000597
52 spare_buf_5:A 0.000671
53 spare_buf_4:A 0.000297
54 spare_buf_3:A 0.000967
55 spare_buf_2:A 0.000967
56 spare_buf_1:A 0.001452
57 spare_buf_0:A 0.001452
*RES
1 u_spare_lo:L_LO spare_nor_0:B_N 0.020332
2 spare_nor_0:B_N spare_nor_0:A 0.002711
3 spare_nor_0:A spare_buf_0:A 0.011589
4 spare_buf_0:A spare_xor_3:A 0.011599
5 spare_xor_3:A spare_xor_3:B 0.003179
6 spare_xor_3:B spare_xor_4:A 0.004002
7 spare_xor_4:A spare_xor_4:B 0.003179
8 spare_buf_0:A spare_xor_11:A 0.011617
9 spare_xor_11:A spare_xor_11:B 0.003179
10 spare_xor_11:B spare_xor_12:A 0.004002
11 spare_xor_12:A spare_xor_12:B 0.003179
12 spare_nor_0:B_N spare_nor_5:B_N 0.014137
13 spare_nor_5:B_N spare_nor_5:A 0.002711
14 spare_xor_12:B spare_xor_0:A 0.015409
15 spare_xor_0:A spare_xor_0:B 0.003179
16 spare_xor_0:B spare_nor_6:B_N 0.005685
17 spare_nor_6:B_N spare_nor_6:A 0.002711
18 spare_nor_6:B_N spare_nor_1:B_N 0.014137
19 spare_nor_1:B_N spare_nor_1:A 0.002711
20 spare_nor_1:A spare_buf_1:A 0.011589
21 spare_buf_1:A spare_xor_5:A 0.011599
22 spare_xor_5:A spare_xor_5:B 0.003179
23 spare_xor_5:B spare_xor_6:A 0.004002
24 spare_xor_6:A spare_xor_6:B 0.003179
25 spare_buf_1:A spare_xor_13:A 0.011617
26 spare_xor_13:A spare_xor_13:B 0.003179
27 spare_xor_13:B spare_xor_14:A 0.004002
28 spare_xor_14:A spare_xor_14:B 0.003179
29 spare_xor_13:A spare_buf_4:A 0.007111
30 spare_xor_14:B spare_xor_1:A 0.015409
31 spare_xor_1:A spare_xor_1:B 0.003179
32 spare_xor_1:B spare_nor_7:B_N 0.005685
33 spare_nor_7:B_N spare_nor_7:A 0.002711
34 spare_nor_7:B_N spare_nor_2:B_N 0.014137
35 spare_nor_2:B_N spare_nor_2:A 0.002711
36 spare_nor_2:A spare_buf_2:A 0.011589
37 spare_buf_2:A spare_xor_7:A 0.011599
38 spare_xor_7:A spare_xor_7:B 0.003179
39 spare_xor_7:B spare_xor_8:A 0.004002
40 spare_xor_8:A spare_xor_8:B 0.003179
41 spare_xor_8:B spare_nor_3:B_N 0.024273
42 spare_nor_3:B_N spare_nor_3:A 0.002711
43 spare_nor_3:A spare_buf_3:A 0.011589
44 spare_buf_3:A spare_xor_9:A 0.011599
45 spare_xor_9:A spare_xor_9:B 0.003179
46 spare_xor_9:B spare_xor_10:A 0.004002
47 spare_xor_10:A spare_xor_10:B 0.003179
48 spare_nor_3:B_N spare_nor_8:B_N 0.014137
49 spare_nor_8:B_N spare_nor_8:A 0.002711
50 spare_nor_8:B_N spare_xor_2:B 0.005685
51 spare_xor_2:B spare_xor_2:A 0.003179
52 spare_nor_8:A spare_buf_5:A 0.016077
53 spare_xor_10:B spare_nor_4:B_N 0.024273
54 spare_nor_4:B_N spare_nor_4:A 0.002711
55 spare_nor_4:B_N spare_nor_9:B_N 0.014137
56 spare_nor_9:B_N spare_nor_9:A 0.002711
*END

*D_NET t0 0.002171
*CONN
*I u_t0:Y O
*I q0_reg:D I
*CAP
1 u_t0:Y 0.001085
2 q0_reg:D 0.001085
*RES
1 u_t0:Y q0_reg:D 0.026021
*END

*D_NET t1 0.002171
*CONN
*I u_t1:Y O
*I q1_reg:D I
*CAP
1 u_t1:Y 0.001085
2 q1_reg:D 0.001085
*RES
1 u_t1:Y q1_reg:D 0.026021
*END

*D_NET t2 0.002171
*CONN
*I u_t2:Y O
*I q2_reg:D I
*CAP
1 u_t2:Y 0.001085
2 q2_reg:D 0.001085
*RES
1 u_t2:Y q2_reg:D 0.026021
*END

*D_NET t3 0.002171
*CONN
*I u_t3:Y O
*I q3_reg:D I
*CAP
1 u_t3:Y 0.001085
2 q3_reg:D 0.001085
*RES
1 u_t3:Y q3_reg:D 0.026021
*END

*D_NET t4 0.002171
*CONN
*I u_t4:Y O
*I q4_reg:D I
*CAP
1 u_t4:Y 0.001085
2 q4_reg:D 0.001085
*RES
1 u_t4:Y q4_reg:D 0.026021
*END

*D_NET t5 0.002171
*CONN
*I u_t5:Y O
*I q5_reg:D I
*CAP
1 u_t5:Y 0.001085
2 q5_reg:D 0.001085
*RES
1 u_t5:Y q5_reg:D 0.026021
*END

*D_NET t6 0.002171
*CONN
*I u_t6:Y O
*I q6_reg:D I
*CAP
1 u_t6:Y 0.001085
2 q6_reg:D 0.001085
*RES
1 u_t6:Y q6_reg:D 0.026021
*END

*D_NET t7 0.002171
*CONN
*I u_t7:Y O
*I q7_reg:D I
*CAP
1 u_t7:Y 0.001085
2 q7_reg:D 0.001085
*RES
1 u_t7:Y q7_reg:D 0.026021
*END

*D_NET t8 0.002171
*CONN
*I u_t8:Y O
*I q8_reg:D I
*CAP
1 u_t8:Y 0.001085
2 q8_reg:D 0.001085
*RES
1 u_t8:Y q8_reg:D 0.026021
*END

*D_NET t9 0.002171
*CONN
*I u_t9:Y O
*I q9_reg:D I
*CAP
1 u_t9:Y 0.001085
2 q9_reg:D 0.001085
*RES
1 u_t9:Y q9_reg:D 0.026021
*END

