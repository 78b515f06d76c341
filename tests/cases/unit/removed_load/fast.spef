*SPEF "IEEE 1481-1998"
*DESIGN "removed_load"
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

*D_NET clk_l0 0.009479
*CONN
*I u_ckbuf_0:X O
*I u_ckbuf_1:A I
*I s_q_reg:CLK I
*I l1_q_reg:CLK I
*I l0_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001116
2 u_ckbuf_1:A 0.003361
3 s_q_reg:CLK 0.002797
4 l1_q_reg:CLK 0.000262
5 l0_q_reg:CLK 0.001942
*RES
1 u_ckbuf_0:X s_q_reg:CLK 0.026760
2 s_q_reg:CLK u_ckbuf_1:A 0.040294
3 u_ckbuf_1:A l0_q_reg:CLK 0.040284
4 l0_q_reg:CLK l1_q_reg:CLK 0.006283
*END

*D_NET clk_l1 0.002541
*CONN
*I u_ckbuf_1:X O
*I r_q_reg:CLK I
*CAP
1 u_ckbuf_1:X 0.001271
2 r_q_reg:CLK 0.001271
*RES
1 u_ckbuf_1:X r_q_reg:CLK 0.030462
*END

*D_NET d_in 0.005426
*CONN
*P d_in I
*I u_hold_mux:A1 I
*CAP
1 d_in 0.002713
2 u_hold_mux:A1 0.002713
*RES
1 d_in u_hold_mux:A1 0.065039
*END

*D_NET l0_out 0.001679
*CONN
*I l0_q_reg:Q O
*P l0_out O
*CAP
1 l0_q_reg:Q 0.000839
2 l0_out 0.000839
*RES
1 l0_q_reg:Q l0_out 0.020126
*END

*D_NET l1_out 0.001450
*CONN
*I l1_q_reg:Q O
*P l1_out O
*CAP
1 l1_q_reg:Q 0.000725
2 l1_out 0.000725
*RES
1 l1_q_reg:Q l1_out 0.017377
*END

*D_NET m 0.005615
*CONN
*I u_mbuf:X O
*I u_s:A I
*I u_g1:A I
*CAP
1 u_mbuf:X 0.002808
2 u_s:A 0.000453
3 u_g1:A 0.002355
*RES
1 u_mbuf:X u_s:A 0.010855
2 u_mbuf:X u_g1:A 0.056455
*END

*D_NET n0 0.002677
*CONN
*I u_g0:X O
*I l0_q_reg:D I
*CAP
1 u_g0:X 0.001338
2 l0_q_reg:D 0.001338
*RES
1 u_g0:X l0_q_reg:D 0.032089
*END

*D_NET n1 0.002528
*CONN
*I u_g1:X O
*I l1_q_reg:D I
*CAP
1 u_g1:X 0.001264
2 l1_q_reg:D 0.001264
*RES
1 u_g1:X l1_q_reg:D 0.030308
*END

*D_NET p_in 0.003697
*CONN
*P p_in I
*I u_mbuf:A I
*CAP
1 p_in 0.001848
2 u_mbuf:A 0.001848
*RES
1 p_in u_mbuf:A 0.044314
*END

*D_NET r_d 0.003188
*CONN
*I u_hold_mux:X O
*I r_q_reg:D I
*CAP
1 u_hold_mux:X 0.001594
2 r_q_reg:D 0.001594
*RES
1 u_hold_mux:X r_q_reg:D 0.038213
*END

*D_NET r_n 0.005920
*CONN
*I u_inv:Y O
*I u_hold_mux:A0 I
*I u_g0:A I
*CAP
1 u_inv:Y 0.000274
2 u_hold_mux:A0 0.002960
3 u_g0:A 0.002686
*RES
1 u_inv:Y u_hold_mux:A0 0.006564
2 u_hold_mux:A0 u_g0:A 0.064398
*END

*D_NET r_out 0.006465
*CONN
*I r_q_reg:Q O
*I u_inv:A I
*P r_out O
*CAP
1 r_q_reg:Q 0.000183
2 u_inv:A 0.003233
3 r_out 0.003050
*RES
1 r_q_reg:Q u_inv:A 0.004385
2 u_inv:A r_out 0.073112
*END

*D_NET rst_n 0.008435
*CONN
*P rst_n I
*I s_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*I l1_q_reg:RESET_B I
*I l0_q_reg:RESET_B I
*CAP
1 rst_n 0.000848
2 s_q_reg:RESET_B 0.003946
3 r_q_reg:RESET_B 0.000590
4 l1_q_reg:RESET_B 0.002780
5 l0_q_reg:RESET_B 0.000271
*RES
1 rst_n s_q_reg:RESET_B 0.020336
2 s_q_reg:RESET_B r_q_reg:RESET_B 0.014137
3 s_q_reg:RESET_B l1_q_reg:RESET_B 0.060139
4 l1_q_reg:RESET_B l0_q_reg:RESET_B 0.006498
*END

*D_NET s_d 0.002528
*CONN
*I u_s:X O
*I s_q_reg:D I
*CAP
1 u_s:X 0.001264
2 s_q_reg:D 0.001264
*RES
1 u_s:X s_q_reg:D 0.030308
*END

*D_NET s_out 0.006761
*CONN
*I s_q_reg:Q O
*P s_out O
*CAP
1 s_q_reg:Q 0.003381
2 s_out 0.003381
*RES
1 s_q_reg:Q s_out 0.081050
*END

*D_NET sel 0.004492
*CONN
*P sel I
*I u_hold_mux:S I
*CAP
1 sel 0.002246
2 u_hold_mux:S 0.002246
*RES
1 sel u_hold_mux:S 0.053847
*END

*D_NET spare_hi 0.001937
*CONN
*I u_spare_hi:L_HI O
*I spare_and_0:B I
*CAP
1 u_spare_hi:L_HI 0.000969
2 spare_and_0:B 0.000969
*RES
1 u_spare_hi:L_HI spare_and_0:B 0.023221
*END

*D_NET spare_lo 0.002504
*CONN
*I u_spare_lo:L_LO O
*I spare_dly_0:A I
*I spare_buf_1:A I
*I spare_buf_0:A I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000369
2 spare_dly_0:A 0.000771
3 spare_buf_1:A 0.000481
4 spare_buf_0:A 0.000589
5 spare_and_0:A 0.000294
*RES
1 u_spare_lo:L_LO spare_dly_0:A 0.008836
2 spare_dly_0:A spare_buf_0:A 0.009640
3 spare_buf_0:A spare_buf_1:A 0.004488
4 spare_buf_1:A spare_and_0:A 0.007055
*END

*D_NET x0 0.001243
*CONN
*P x0 I
*I u_g0:B I
*CAP
1 x0 0.000621
2 u_g0:B 0.000621
*RES
1 x0 u_g0:B 0.014895
*END

*D_NET x1 0.003329
*CONN
*P x1 I
*I u_s:B I
*CAP
1 x1 0.001665
2 u_s:B 0.001665
*RES
1 x1 u_s:B 0.039910
*END

*D_NET y0 0.000858
*CONN
*P y0 I
*I u_g0:C I
*CAP
1 y0 0.000429
2 u_g0:C 0.000429
*RES
1 y0 u_g0:C 0.010290
*END

*D_NET y1 0.001008
*CONN
*P y1 I
*I u_g1:B I
*CAP
1 y1 0.000504
2 u_g1:B 0.000504
*RES
1 y1 u_g1:B 0.012085
*END

