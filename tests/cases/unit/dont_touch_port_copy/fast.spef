*SPEF "IEEE 1481-1998"
*DESIGN "dont_touch_port_copy"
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

*D_NET c0_in 0.006719
*CONN
*P c0_in I
*I r_q_reg:D I
*CAP
1 c0_in 0.003359
2 r_q_reg:D 0.003359
*RES
1 c0_in r_q_reg:D 0.080536
*END

*D_NET c1_in 0.005834
*CONN
*P c1_in I
*I s_q_reg:D I
*CAP
1 c1_in 0.002917
2 s_q_reg:D 0.002917
*RES
1 c1_in s_q_reg:D 0.069933
*END

*D_NET cfg_en 0.002505
*CONN
*P cfg_en I
*I u_cfg_en_b:A I
*CAP
1 cfg_en 0.001252
2 u_cfg_en_b:A 0.001252
*RES
1 cfg_en u_cfg_en_b:A 0.030028
*END

*D_NET cfg_en_b 0.003953
*CONN
*I u_cfg_en_b:X O
*I u_mask_7:B I
*I u_mask_6:B I
*I u_mask_5:B I
*I u_mask_4:B I
*I u_mask_3:B I
*I u_mask_2:B I
*I u_mask_1:B I
*I u_mask_0:B I
*CAP
1 u_cfg_en_b:X 0.000595
2 u_mask_7:B 0.000187
3 u_mask_6:B 0.000374
4 u_mask_5:B 0.000374
5 u_mask_4:B 0.000445
6 u_mask_3:B 0.000187
7 u_mask_2:B 0.000374
8 u_mask_1:B 0.000374
9 u_mask_0:B 0.001040
*RES
1 u_cfg_en_b:X u_mask_0:B 0.014273
2 u_mask_0:B u_mask_1:B 0.004488
3 u_mask_1:B u_mask_2:B 0.004488
4 u_mask_2:B u_mask_3:B 0.004488
5 u_mask_0:B u_mask_4:B 0.006180
6 u_mask_4:B u_mask_5:B 0.004488
7 u_mask_5:B u_mask_6:B 0.004488
8 u_mask_6:B u_mask_7:B 0.004488
*END

*D_NET clk 0.009271
*CONN
*P clk I
*I s_q_reg:CLK I
*I r_q_reg:CLK I
*CAP
1 clk 0.004046
2 s_q_reg:CLK 0.000590
3 r_q_reg:CLK 0.004636
*RES
1 clk r_q_reg:CLK 0.096997
2 r_q_reg:CLK s_q_reg:CLK 0.014137
*END

*D_NET d0_in 0.002796
*CONN
*P d0_in I
*I u_mask_0:A I
*CAP
1 d0_in 0.001398
2 u_mask_0:A 0.001398
*RES
1 d0_in u_mask_0:A 0.033520
*END

*D_NET d1_in 0.003466
*CONN
*P d1_in I
*I u_mask_1:A I
*CAP
1 d1_in 0.001733
2 u_mask_1:A 0.001733
*RES
1 d1_in u_mask_1:A 0.041542
*END

*D_NET d2_in 0.004135
*CONN
*P d2_in I
*I u_mask_2:A I
*CAP
1 d2_in 0.002067
2 u_mask_2:A 0.002067
*RES
1 d2_in u_mask_2:A 0.049564
*END

*D_NET d3_in 0.004804
*CONN
*P d3_in I
*I u_mask_3:A I
*CAP
1 d3_in 0.002402
2 u_mask_3:A 0.002402
*RES
1 d3_in u_mask_3:A 0.057587
*END

*D_NET d4_in 0.003763
*CONN
*P d4_in I
*I u_mask_4:A I
*CAP
1 d4_in 0.001881
2 u_mask_4:A 0.001881
*RES
1 d4_in u_mask_4:A 0.045104
*END

*D_NET d5_in 0.004432
*CONN
*P d5_in I
*I u_mask_5:A I
*CAP
1 d5_in 0.002216
2 u_mask_5:A 0.002216
*RES
1 d5_in u_mask_5:A 0.053127
*END

*D_NET d6_in 0.005101
*CONN
*P d6_in I
*I u_mask_6:A I
*CAP
1 d6_in 0.002551
2 u_mask_6:A 0.002551
*RES
1 d6_in u_mask_6:A 0.061149
*END

*D_NET d7_in 0.005770
*CONN
*P d7_in I
*I u_mask_7:A I
*CAP
1 d7_in 0.002885
2 u_mask_7:A 0.002885
*RES
1 d7_in u_mask_7:A 0.069171
*END

*D_NET m0_out 0.009417
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.004708
2 m0_out 0.004708
*RES
1 u_mask_0:X m0_out 0.112883
*END

*D_NET m1_out 0.008690
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.004345
2 m1_out 0.004345
*RES
1 u_mask_1:X m1_out 0.104168
*END

*D_NET m2_out 0.008709
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.004354
2 m2_out 0.004354
*RES
1 u_mask_2:X m2_out 0.104393
*END

*D_NET m3_out 0.008727
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.004364
2 m3_out 0.004364
*RES
1 u_mask_3:X m3_out 0.104617
*END

*D_NET m4_out 0.009417
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.004708
2 m4_out 0.004708
*RES
1 u_mask_4:X m4_out 0.112883
*END

*D_NET m5_out 0.009436
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.004718
2 m5_out 0.004718
*RES
1 u_mask_5:X m5_out 0.113107
*END

*D_NET m6_out 0.009454
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.004727
2 m6_out 0.004727
*RES
1 u_mask_6:X m6_out 0.113331
*END

*D_NET m7_out 0.009473
*CONN
*I u_mask_7:X O
*P m7_out O
*CAP
1 u_mask_7:X 0.004737
2 m7_out 0.004737
*RES
1 u_mask_7:X m7_out 0.113556
*END

*D_NET r_out 0.006378
*CONN
*I r_q_reg:Q O
*P r_out O
*CAP
1 r_q_reg:Q 0.003189
2 r_out 0.003189
*RES
1 r_q_reg:Q r_out 0.076450
*END

*D_NET rst_n 0.008301
*CONN
*P rst_n I
*I s_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*CAP
1 rst_n 0.003561
2 s_q_reg:RESET_B 0.000590
3 r_q_reg:RESET_B 0.004150
*RES
1 rst_n r_q_reg:RESET_B 0.085365
2 r_q_reg:RESET_B s_q_reg:RESET_B 0.014137
*END

*D_NET s_out 0.005591
*CONN
*I s_q_reg:Q O
*P s_out O
*CAP
1 s_q_reg:Q 0.002796
2 s_out 0.002796
*RES
1 s_q_reg:Q s_out 0.067025
*END

*D_NET spare_lo 0.002620
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000628
2 spare_buf_0:A 0.000447
3 spare_and_1:B 0.000547
4 spare_and_1:A 0.000117
5 spare_and_0:B 0.000565
6 spare_and_0:A 0.000315
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.004745
2 spare_and_0:A spare_and_0:B 0.002810
3 u_spare_lo:L_LO spare_and_1:B 0.010313
4 spare_and_1:B spare_and_1:A 0.002810
5 spare_and_0:B spare_buf_0:A 0.010724
*END

