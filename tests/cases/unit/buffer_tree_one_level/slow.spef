*SPEF "IEEE 1481-1998"
*DESIGN "buffer_tree_one_level"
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

*D_NET clk 0.000313
*CONN
*P clk I
*I u_ckbuf:A I
*CAP
1 clk 0.000157
2 u_ckbuf:A 0.000157
*RES
1 clk u_ckbuf:A 0.003756
*END

*D_NET clk_l0 0.027784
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
1 u_ckbuf:X 0.001181
2 q9_reg:CLK 0.000718
3 q8_reg:CLK 0.000718
4 q7_reg:CLK 0.000718
5 q6_reg:CLK 0.000718
6 q5_reg:CLK 0.000718
7 q4_reg:CLK 0.002998
8 q3_reg:CLK 0.005278
9 q2_reg:CLK 0.005278
10 q1_reg:CLK 0.005278
11 q0_reg:CLK 0.004179
*RES
1 u_ckbuf:X q0_reg:CLK 0.028340
2 q0_reg:CLK q5_reg:CLK 0.017237
3 q0_reg:CLK q1_reg:CLK 0.054720
4 q1_reg:CLK q6_reg:CLK 0.017237
5 q1_reg:CLK q2_reg:CLK 0.054720
6 q2_reg:CLK q7_reg:CLK 0.017237
7 q2_reg:CLK q3_reg:CLK 0.054720
8 q3_reg:CLK q8_reg:CLK 0.017237
9 q3_reg:CLK q4_reg:CLK 0.054720
10 q4_reg:CLK q9_reg:CLK 0.017237
*END

*D_NET q0_out 0.002086
*CONN
*I q0_reg:Q O
*I u_t0:A I
*P q0_out O
*CAP
1 q0_reg:Q 0.000177
2 u_t0:A 0.001043
3 q0_out 0.000866
*RES
1 q0_reg:Q u_t0:A 0.004252
2 u_t0:A q0_out 0.020776
*END

*D_NET q1_out 0.002086
*CONN
*I q1_reg:Q O
*I u_t1:A I
*P q1_out O
*CAP
1 q1_reg:Q 0.000177
2 u_t1:A 0.001043
3 q1_out 0.000866
*RES
1 q1_reg:Q u_t1:A 0.004252
2 u_t1:A q1_out 0.020776
*END

*D_NET q2_out 0.002086
*CONN
*I q2_reg:Q O
*I u_t2:A I
*P q2_out O
*CAP
1 q2_reg:Q 0.000177
2 u_t2:A 0.001043
3 q2_out 0.000866
*RES
1 q2_reg:Q u_t2:A 0.004252
2 u_t2:A q2_out 0.020776
*END

*D_NET q3_out 0.002086
*CONN
*I q3_reg:Q O
*I u_t3:A I
*P q3_out O
*CAP
1 q3_reg:Q 0.000177
2 u_t3:A 0.001043
3 q3_out 0.000866
*RES
1 q3_reg:Q u_t3:A 0.004252
2 u_t3:A q3_out 0.020776
*END

*D_NET q4_out 0.002086
*CONN
*I q4_reg:Q O
*I u_t4:A I
*P q4_out O
*CAP
1 q4_reg:Q 0.000177
2 u_t4:A 0.001043
3 q4_out 0.000866
*RES
1 q4_reg:Q u_t4:A 0.004252
2 u_t4:A q4_out 0.020776
*END

*D_NET q5_out 0.002527
*CONN
*I q5_reg:Q O
*I u_t5:A I
*P q5_out O
*CAP
1 q5_reg:Q 0.001264
2 u_t5:A 0.000177
3 q5_out 0.001087
*RES
1 q5_reg:Q u_t5:A 0.004252
2 q5_reg:Q q5_out 0.026077
*END

*D_NET q6_out 0.002527
*CONN
*I q6_reg:Q O
*I u_t6:A I
*P q6_out O
*CAP
1 q6_reg:Q 0.001264
2 u_t6:A 0.000177
3 q6_out 0.001087
*RES
1 q6_reg:Q u_t6:A 0.004252
2 q6_reg:Q q6_out 0.026077
*END

*D_NET q7_out 0.002527
*CONN
*I q7_reg:Q O
*I u_t7:A I
*P q7_out O
*CAP
1 q7_reg:Q 0.001264
2 u_t7:A 0.000177
3 q7_out 0.001087
*RES
1 q7_reg:Q u_t7:A 0.004252
2 q7_reg:Q q7_out 0.026077
*END

*D_NET q8_out 0.002527
*CONN
*I q8_reg:Q O
*I u_t8:A I
*P q8_out O
*CAP
1 q8_reg:Q 0.001264
2 u_t8:A 0.000177
3 q8_out 0.001087
*RES
1 q8_reg:Q u_t8:A 0.004252
2 q8_reg:Q q8_out 0.026077
*END

*D_NET q9_out 0.002527
*CONN
*I q9_reg:Q O
*I u_t9:A I
*P q9_out O
*CAP
1 q9_reg:Q 0.001264
2 u_t9:A 0.000177
3 q9_out 0.001087
*RES
1 q9_reg:Q u_t9:A 0.004252
2 q9_reg:Q q9_out 0.026077
*END

*D_NET rst_l0 0.026505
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
1 u_rstbuf:X 0.000541
2 q9_reg:RESET_B 0.000718
3 q8_reg:RESET_B 0.000718
4 q7_reg:RESET_B 0.000718
5 q6_reg:RESET_B 0.000718
6 q5_reg:RESET_B 0.000718
7 q4_reg:RESET_B 0.002998
8 q3_reg:RESET_B 0.005278
9 q2_reg:RESET_B 0.005278
10 q1_reg:RESET_B 0.005278
11 q0_reg:RESET_B 0.003540
*RES
1 u_rstbuf:X q0_reg:RESET_B 0.012996
2 q0_reg:RESET_B q5_reg:RESET_B 0.017237
3 q0_reg:RESET_B q1_reg:RESET_B 0.054720
4 q1_reg:RESET_B q6_reg:RESET_B 0.017237
5 q1_reg:RESET_B q2_reg:RESET_B 0.054720
6 q2_reg:RESET_B q7_reg:RESET_B 0.017237
7 q2_reg:RESET_B q3_reg:RESET_B 0.054720
8 q3_reg:RESET_B q8_reg:RESET_B 0.017237
9 q3_reg:RESET_B q4_reg:RESET_B 0.054720
10 q4_reg:RESET_B q9_reg:RESET_B 0.017237
*END

*D_NET rst_n 0.001409
*CONN
*P rst_n I
*I u_rstbuf:A I
*CAP
1 rst_n 0.000705
2 u_rstbuf:A 0.000705
*RES
1 rst_n u_rstbuf:A 0.016912
*END

*D_NET t0 0.002644
*CONN
*I u_t0:Y O
*I q0_reg:D I
*CAP
1 u_t0:Y 0.001322
2 q0_reg:D 0.001322
*RES
1 u_t0:Y q0_reg:D 0.031726
*END

*D_NET t1 0.002644
*CONN
*I u_t1:Y O
*I q1_reg:D I
*CAP
1 u_t1:Y 0.001322
2 q1_reg:D 0.001322
*RES
1 u_t1:Y q1_reg:D 0.031726
*END

*D_NET t2 0.002644
*CONN
*I u_t2:Y O
*I q2_reg:D I
*CAP
1 u_t2:Y 0.001322
2 q2_reg:D 0.001322
*RES
1 u_t2:Y q2_reg:D 0.031726
*END

*D_NET t3 0.002644
*CONN
*I u_t3:Y O
*I q3_reg:D I
*CAP
1 u_t3:Y 0.001322
2 q3_reg:D 0.001322
*RES
1 u_t3:Y q3_reg:D 0.031726
*END

*D_NET t4 0.002644
*CONN
*I u_t4:Y O
*I q4_reg:D I
*CAP
1 u_t4:Y 0.001322
2 q4_reg:D 0.001322
*RES
1 u_t4:Y q4_reg:D 0.031726
*END

*D_NET t5 0.002644
*CONN
*I u_t5:Y O
*I q5_reg:D I
*CAP
1 u_t5:Y 0.001322
2 q5_reg:D 0.001322
*RES
1 u_t5:Y q5_reg:D 0.031726
*END

*D_NET t6 0.002644
*CONN
*I u_t6:Y O
*I q6_reg:D I
*CAP
1 u_t6:Y 0.001322
2 q6_reg:D 0.001322
*RES
1 u_t6:Y q6_reg:D 0.031726
*END

*D_NET t7 0.002644
*CONN
*I u_t7:Y O
*I q7_reg:D I
*CAP
1 u_t7:Y 0.001322
2 q7_reg:D 0.001322
*RES
1 u_t7:Y q7_reg:D 0.031726
*END

*D_NET t8 0.002644
*CONN
*I u_t8:Y O
*I q8_reg:D I
*CAP
1 u_t8:Y 0.001322
2 q8_reg:D 0.001322
*RES
1 u_t8:Y q8_reg:D 0.031726
*END

*D_NET t9 0.002644
*CONN
*I u_t9:Y O
*I q9_reg:D I
*CAP
1 u_t9:Y 0.001322
2 q9_reg:D 0.001322
*RES
1 u_t9:Y q9_reg:D 0.031726
*END

