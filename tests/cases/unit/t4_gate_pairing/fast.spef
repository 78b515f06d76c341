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

*D_NET clk_l0 0.004587
*CONN
*I u_ckbuf_0:X O
*I u_cg_b:CLK I
*I u_cg_a:CLK I
*I en_b_q_reg:CLK I
*I en_a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 u_cg_b:CLK 0.000301
3 u_cg_a:CLK 0.001296
4 en_b_q_reg:CLK 0.000328
5 en_a_q_reg:CLK 0.001992
*RES
1 u_ckbuf_0:X en_a_q_reg:CLK 0.016063
2 en_a_q_reg:CLK en_b_q_reg:CLK 0.007854
3 en_a_q_reg:CLK u_cg_a:CLK 0.023847
4 u_cg_a:CLK u_cg_b:CLK 0.007218
*END

*D_NET d_in 0.004887
*CONN
*P d_in I
*I w_q_reg:D I
*I r_q_reg:D I
*I k_q_reg:D I
*CAP
1 d_in 0.000587
2 w_q_reg:D 0.000946
3 r_q_reg:D 0.001856
4 k_q_reg:D 0.001498
*RES
1 d_in w_q_reg:D 0.014076
2 w_q_reg:D r_q_reg:D 0.008602
3 r_q_reg:D k_q_reg:D 0.035904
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

*D_NET gclk_a 0.004809
*CONN
*I u_cg_a:GCLK O
*I r_q_reg:CLK I
*I k_q_reg:CLK I
*CAP
1 u_cg_a:GCLK 0.000907
2 r_q_reg:CLK 0.001498
3 k_q_reg:CLK 0.002405
*RES
1 u_cg_a:GCLK k_q_reg:CLK 0.021748
2 k_q_reg:CLK r_q_reg:CLK 0.035904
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

*D_NET k_out 0.002880
*CONN
*I u_k_out:X O
*P k_out O
*CAP
1 u_k_out:X 0.001440
2 k_out 0.001440
*RES
1 u_k_out:X k_out 0.034520
*END

*D_NET k_q 0.000454
*CONN
*I k_q_reg:Q O
*I u_k_out:A I
*CAP
1 k_q_reg:Q 0.000227
2 u_k_out:A 0.000227
*RES
1 k_q_reg:Q u_k_out:A 0.005442
*END

*D_NET r_out 0.007054
*CONN
*I u_r_out:X O
*P r_out O
*CAP
1 u_r_out:X 0.003527
2 r_out 0.003527
*RES
1 u_r_out:X r_out 0.084561
*END

*D_NET r_q 0.000454
*CONN
*I r_q_reg:Q O
*I u_r_out:A I
*CAP
1 r_q_reg:Q 0.000227
2 u_r_out:A 0.000227
*RES
1 r_q_reg:Q u_r_out:A 0.005442
*END

*D_NET rst_n 0.005966
*CONN
*P rst_n I
*I w_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*I k_q_reg:RESET_B I
*I en_b_q_reg:RESET_B I
*I en_a_q_reg:RESET_B I
*CAP
1 rst_n 0.000577
2 w_q_reg:RESET_B 0.000319
3 r_q_reg:RESET_B 0.002087
4 k_q_reg:RESET_B 0.001498
5 en_b_q_reg:RESET_B 0.001167
6 en_a_q_reg:RESET_B 0.000319
*RES
1 rst_n en_b_q_reg:RESET_B 0.013838
2 en_b_q_reg:RESET_B r_q_reg:RESET_B 0.006498
3 en_b_q_reg:RESET_B en_a_q_reg:RESET_B 0.007639
4 r_q_reg:RESET_B w_q_reg:RESET_B 0.007639
5 r_q_reg:RESET_B k_q_reg:RESET_B 0.035904
*END

*D_NET w_out 0.006833
*CONN
*I u_w_out:X O
*P w_out O
*CAP
1 u_w_out:X 0.003416
2 w_out 0.003416
*RES
1 u_w_out:X w_out 0.081906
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

