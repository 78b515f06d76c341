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

*D_NET c0_in 0.008183
*CONN
*P c0_in I
*I r_q_reg:D I
*CAP
1 c0_in 0.004091
2 r_q_reg:D 0.004091
*RES
1 c0_in r_q_reg:D 0.098194
*END

*D_NET c1_in 0.007106
*CONN
*P c1_in I
*I s_q_reg:D I
*CAP
1 c1_in 0.003553
2 s_q_reg:D 0.003553
*RES
1 c1_in s_q_reg:D 0.085266
*END

*D_NET cfg_en 0.003051
*CONN
*P cfg_en I
*I u_cfg_en_b:A I
*CAP
1 cfg_en 0.001525
2 u_cfg_en_b:A 0.001525
*RES
1 cfg_en u_cfg_en_b:A 0.036611
*END

*D_NET cfg_en_b 0.004814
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
1 u_cfg_en_b:X 0.000725
2 u_mask_7:B 0.000228
3 u_mask_6:B 0.000456
4 u_mask_5:B 0.000456
5 u_mask_4:B 0.000542
6 u_mask_3:B 0.000228
7 u_mask_2:B 0.000456
8 u_mask_1:B 0.000456
9 u_mask_0:B 0.001267
*RES
1 u_cfg_en_b:X u_mask_0:B 0.017402
2 u_mask_0:B u_mask_1:B 0.005472
3 u_mask_1:B u_mask_2:B 0.005472
4 u_mask_2:B u_mask_3:B 0.005472
5 u_mask_0:B u_mask_4:B 0.007535
6 u_mask_4:B u_mask_5:B 0.005472
7 u_mask_5:B u_mask_6:B 0.005472
8 u_mask_6:B u_mask_7:B 0.005472
*END

*D_NET clk 0.011292
*CONN
*P clk I
*I s_q_reg:CLK I
*I r_q_reg:CLK I
*CAP
1 clk 0.004928
2 s_q_reg:CLK 0.000718
3 r_q_reg:CLK 0.005646
*RES
1 clk r_q_reg:CLK 0.118264
2 r_q_reg:CLK s_q_reg:CLK 0.017237
*END

*D_NET d0_in 0.003406
*CONN
*P d0_in I
*I u_mask_0:A I
*CAP
1 d0_in 0.001703
2 u_mask_0:A 0.001703
*RES
1 d0_in u_mask_0:A 0.040869
*END

*D_NET d1_in 0.004221
*CONN
*P d1_in I
*I u_mask_1:A I
*CAP
1 d1_in 0.002110
2 u_mask_1:A 0.002110
*RES
1 d1_in u_mask_1:A 0.050650
*END

*D_NET d2_in 0.005036
*CONN
*P d2_in I
*I u_mask_2:A I
*CAP
1 d2_in 0.002518
2 u_mask_2:A 0.002518
*RES
1 d2_in u_mask_2:A 0.060431
*END

*D_NET d3_in 0.005851
*CONN
*P d3_in I
*I u_mask_3:A I
*CAP
1 d3_in 0.002926
2 u_mask_3:A 0.002926
*RES
1 d3_in u_mask_3:A 0.070213
*END

*D_NET d4_in 0.004583
*CONN
*P d4_in I
*I u_mask_4:A I
*CAP
1 d4_in 0.002291
2 u_mask_4:A 0.002291
*RES
1 d4_in u_mask_4:A 0.054994
*END

*D_NET d5_in 0.005398
*CONN
*P d5_in I
*I u_mask_5:A I
*CAP
1 d5_in 0.002699
2 u_mask_5:A 0.002699
*RES
1 d5_in u_mask_5:A 0.064775
*END

*D_NET d6_in 0.006213
*CONN
*P d6_in I
*I u_mask_6:A I
*CAP
1 d6_in 0.003106
2 u_mask_6:A 0.003106
*RES
1 d6_in u_mask_6:A 0.074556
*END

*D_NET d7_in 0.007028
*CONN
*P d7_in I
*I u_mask_7:A I
*CAP
1 d7_in 0.003514
2 u_mask_7:A 0.003514
*RES
1 d7_in u_mask_7:A 0.084337
*END

*D_NET m0_out 0.011469
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.005735
2 m0_out 0.005735
*RES
1 u_mask_0:X m0_out 0.137632
*END

*D_NET m1_out 0.010584
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.005292
2 m1_out 0.005292
*RES
1 u_mask_1:X m1_out 0.127007
*END

*D_NET m2_out 0.010607
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.005303
2 m2_out 0.005303
*RES
1 u_mask_2:X m2_out 0.127281
*END

*D_NET m3_out 0.010630
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.005315
2 m3_out 0.005315
*RES
1 u_mask_3:X m3_out 0.127555
*END

*D_NET m4_out 0.011469
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.005735
2 m4_out 0.005735
*RES
1 u_mask_4:X m4_out 0.137632
*END

*D_NET m5_out 0.011492
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.005746
2 m5_out 0.005746
*RES
1 u_mask_5:X m5_out 0.137906
*END

*D_NET m6_out 0.011515
*CONN
*I u_mask_6:X O
*P m6_out O
*CAP
1 u_mask_6:X 0.005757
2 m6_out 0.005757
*RES
1 u_mask_6:X m6_out 0.138179
*END

*D_NET m7_out 0.011538
*CONN
*I u_mask_7:X O
*P m7_out O
*CAP
1 u_mask_7:X 0.005769
2 m7_out 0.005769
*RES
1 u_mask_7:X m7_out 0.138453
*END

*D_NET r_out 0.007768
*CONN
*I r_q_reg:Q O
*P r_out O
*CAP
1 r_q_reg:Q 0.003884
2 r_out 0.003884
*RES
1 r_q_reg:Q r_out 0.093212
*END

*D_NET rst_n 0.010110
*CONN
*P rst_n I
*I s_q_reg:RESET_B I
*I r_q_reg:RESET_B I
*CAP
1 rst_n 0.004337
2 s_q_reg:RESET_B 0.000718
3 r_q_reg:RESET_B 0.005055
*RES
1 rst_n r_q_reg:RESET_B 0.104082
2 r_q_reg:RESET_B s_q_reg:RESET_B 0.017237
*END

*D_NET s_out 0.006810
*CONN
*I s_q_reg:Q O
*P s_out O
*CAP
1 s_q_reg:Q 0.003405
2 s_out 0.003405
*RES
1 s_q_reg:Q s_out 0.081721
*END

*D_NET spare_lo 0.003191
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000765
2 spare_buf_0:A 0.000545
3 spare_and_1:B 0.000667
4 spare_and_1:A 0.000143
5 spare_and_0:B 0.000688
6 spare_and_0:A 0.000384
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.005785
2 spare_and_0:A spare_and_0:B 0.003426
3 u_spare_lo:L_LO spare_and_1:B 0.012574
4 spare_and_1:B spare_and_1:A 0.003426
5 spare_and_0:B spare_buf_0:A 0.013076
*END

