*SPEF "IEEE 1481-1998"
*DESIGN "t4_gate_pairing"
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

*D_NET clk_l0 0.005586
*CONN
*I u_ckbuf_0:X O
*I u_cg_b:CLK I
*I u_cg_a:CLK I
*I en_b_q_reg:CLK I
*I en_a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 u_cg_b:CLK 0.000367
3 u_cg_a:CLK 0.001578
4 en_b_q_reg:CLK 0.000399
5 en_a_q_reg:CLK 0.002427
*RES
1 u_ckbuf_0:X en_a_q_reg:CLK 0.019585
2 en_a_q_reg:CLK en_b_q_reg:CLK 0.009576
3 en_a_q_reg:CLK u_cg_a:CLK 0.029076
4 u_cg_a:CLK u_cg_b:CLK 0.008801
*END

*D_NET d_in 0.005952
*CONN
*P d_in I
*I w_q_reg:D I
*I r_q_reg:D I
*I k_q_reg:D I
*CAP
1 d_in 0.000715
2 w_q_reg:D 0.001152
3 r_q_reg:D 0.002261
4 k_q_reg:D 0.001824
*RES
1 d_in w_q_reg:D 0.017163
2 w_q_reg:D r_q_reg:D 0.010488
3 r_q_reg:D k_q_reg:D 0.043776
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

*D_NET gclk_a 0.005858
*CONN
*I u_cg_a:GCLK O
*I r_q_reg:CLK I
*I k_q_reg:CLK I
*CAP
1 u_cg_a:GCLK 0.001105
2 r_q_reg:CLK 0.001824
3 k_q_reg:CLK 0.002929
*RES
1 u_cg_a:GCLK k_q_reg:CLK 0.026516
2 k_q_reg:CLK r_q_reg:CLK 0.043776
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

*D_NET k_out 0.003507
*CONN
*I u_k_out:X O
*P k_out O
*CAP
1 u_k_out:X 0.001754
2 k_out 0.001754
*RES
1 u_k_out:X k_out 0.042089
*END

*D_NET k_q 0.000553
*CONN
*I k_q_reg:Q O
*I u_k_out:A I
*CAP
1 k_q_reg:Q 0.000276
2 u_k_out:A 0.000276
*RES
1 k_q_reg:Q u_k_out:A 0.006635
*END

*D_NET r_out 0.008592
*CONN
*I u_r_out:X O
*P r_out O
*CAP
1 u_r_out:X 0.004296
2 r_out 0.004296
*RES
1 u_r_out:X r_out 0.103102
*END

*D_NET r_q 0.000553
*CONN
*I r_q_reg:Q O
*I u_r_out:A I
*CAP
1 r_q_reg:Q 0.000276
2 u_r_out:A 0.000276
*RES
1 r_q_reg:Q u_r_out:A 0.006635
*END

*D_NET rst_n 0.007267
*CONN
*P rst_n I
*I w_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*I k_q_reg:RESET_B I
*I en_b_q_reg:RESET_B I
*I en_a_q_reg:RESET_B I
*CAP
1 rst_n 0.000703
2 w_q_reg:RESET_B 0.000388
3 r_q_reg:RESET_B 0.002542
4 k_q_reg:RESET_B 0.001824
5 en_b_q_reg:RESET_B 0.001421
6 en_a_q_reg:RESET_B 0.000388
*RES
1 rst_n en_b_q_reg:RESET_B 0.016872
2 en_b_q_reg:RESET_B r_q_reg:RESET_B 0.007923
3 en_b_q_reg:RESET_B en_a_q_reg:RESET_B 0.009314
4 r_q_reg:RESET_B w_q_reg:RESET_B 0.009314
5 r_q_reg:RESET_B k_q_reg:RESET_B 0.043776
*END

*D_NET w_out 0.008322
*CONN
*I u_w_out:X O
*P w_out O
*CAP
1 u_w_out:X 0.004161
2 w_out 0.004161
*RES
1 u_w_out:X w_out 0.099864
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

