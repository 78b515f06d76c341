*SPEF "IEEE 1481-1998"
*DESIGN "late_frontier_gate_small_gain"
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

*D_NET a 0.003189
*CONN
*I a_q_reg:Q O
*I u_par:A I
*CAP
1 a_q_reg:Q 0.001594
2 u_par:A 0.001594
*RES
1 a_q_reg:Q u_par:A 0.038264
*END

*D_NET a_in 0.001333
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.000667
2 a_q_reg:D 0.000667
*RES
1 a_in a_q_reg:D 0.016000
*END

*D_NET b 0.000867
*CONN
*I b_q_reg:Q O
*I u_par:B I
*CAP
1 b_q_reg:Q 0.000433
2 u_par:B 0.000433
*RES
1 b_q_reg:Q u_par:B 0.010403
*END

*D_NET b_in 0.004337
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.002169
2 b_q_reg:D 0.002169
*RES
1 b_in b_q_reg:D 0.052047
*END

*D_NET clk 0.010779
*CONN
*P clk I
*I x_q_reg:CLK I
*I w_q_reg:CLK I
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 clk 0.000886
2 x_q_reg:CLK 0.003181
3 w_q_reg:CLK 0.000901
4 b_q_reg:CLK 0.003602
5 a_q_reg:CLK 0.002209
*RES
1 clk a_q_reg:CLK 0.021272
2 a_q_reg:CLK b_q_reg:CLK 0.031738
3 b_q_reg:CLK x_q_reg:CLK 0.054720
4 x_q_reg:CLK w_q_reg:CLK 0.021614
*END

*D_NET d_in 0.009256
*CONN
*P d_in I
*I x_q_reg:D I
*CAP
1 d_in 0.004628
2 x_q_reg:D 0.004628
*RES
1 d_in x_q_reg:D 0.111076
*END

*D_NET m0_out 0.004817
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.002409
2 m0_out 0.002409
*RES
1 u_mask_0:X m0_out 0.057809
*END

*D_NET m1_out 0.004002
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.002001
2 m1_out 0.002001
*RES
1 u_mask_1:X m1_out 0.048028
*END

*D_NET m2_out 0.003187
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.001594
2 m2_out 0.001594
*RES
1 u_mask_2:X m2_out 0.038247
*END

*D_NET m3_out 0.004747
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.002374
2 m3_out 0.002374
*RES
1 u_mask_3:X m3_out 0.056966
*END

*D_NET m4_out 0.003932
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.001966
2 m4_out 0.001966
*RES
1 u_mask_4:X m4_out 0.047185
*END

*D_NET m5_out 0.003117
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.001558
2 m5_out 0.001558
*RES
1 u_mask_5:X m5_out 0.037403
*END

*D_NET mask_in 0.013763
*CONN
*P mask_in I
*I u_mask_5:A I
*I u_mask_4:A I
*I u_mask_3:A I
*I u_mask_2:A I
*I u_mask_1:A I
*I u_mask_0:A I
*CAP
1 mask_in 0.006036
2 u_mask_5:A 0.000130
3 u_mask_4:A 0.000130
4 u_mask_3:A 0.000130
5 u_mask_2:A 0.000358
6 u_mask_1:A 0.000586
7 u_mask_0:A 0.006394
*RES
1 mask_in u_mask_0:A 0.144871
2 u_mask_0:A u_mask_3:A 0.003112
3 u_mask_0:A u_mask_1:A 0.005472
4 u_mask_1:A u_mask_4:A 0.003112
5 u_mask_1:A u_mask_2:A 0.005472
6 u_mask_2:A u_mask_5:A 0.003112
*END

*D_NET par 0.009665
*CONN
*I u_par:X O
*I u_mask_5:B I
*I u_mask_4:B I
*I u_mask_3:B I
*I u_mask_2:B I
*I u_mask_1:B I
*I u_mask_0:B I
*I u_hold_0:A I
*CAP
1 u_par:X 0.000473
2 u_mask_5:B 0.000228
3 u_mask_4:B 0.000456
4 u_mask_3:B 0.000542
5 u_mask_2:B 0.000228
6 u_mask_1:B 0.000456
7 u_mask_0:B 0.003676
8 u_hold_0:A 0.003607
*RES
1 u_par:X u_hold_0:A 0.011349
2 u_hold_0:A u_mask_0:B 0.075212
3 u_mask_0:B u_mask_1:B 0.005472
4 u_mask_1:B u_mask_2:B 0.005472
5 u_mask_0:B u_mask_3:B 0.007535
6 u_mask_3:B u_mask_4:B 0.005472
7 u_mask_4:B u_mask_5:B 0.005472
*END

*D_NET par_h0 0.000555
*CONN
*I u_hold_0:X O
*I u_hold_1:A I
*CAP
1 u_hold_0:X 0.000277
2 u_hold_1:A 0.000277
*RES
1 u_hold_0:X u_hold_1:A 0.006658
*END

*D_NET par_late 0.000572
*CONN
*I u_hold_1:X O
*I w_q_reg:D I
*CAP
1 u_hold_1:X 0.000286
2 w_q_reg:D 0.000286
*RES
1 u_hold_1:X w_q_reg:D 0.006869
*END

*D_NET rst_n 0.010293
*CONN
*P rst_n I
*I x_q_reg:RESET_B I
*I w_q_reg:RESET_B I
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.000655
2 x_q_reg:RESET_B 0.003170
3 w_q_reg:RESET_B 0.000890
4 b_q_reg:RESET_B 0.003602
5 a_q_reg:RESET_B 0.001977
*RES
1 rst_n a_q_reg:RESET_B 0.015709
2 a_q_reg:RESET_B b_q_reg:RESET_B 0.031738
3 b_q_reg:RESET_B x_q_reg:RESET_B 0.054720
4 x_q_reg:RESET_B w_q_reg:RESET_B 0.021352
*END

*D_NET spare_lo 0.006596
*CONN
*I u_spare_lo:L_LO O
*I spare_xor_0:B I
*I spare_xor_0:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000431
2 spare_xor_0:B 0.002725
3 spare_xor_0:A 0.000161
4 spare_and_0:B 0.002706
5 spare_and_0:A 0.000573
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.010334
2 spare_and_0:A spare_and_0:B 0.003426
3 spare_and_0:B spare_xor_0:B 0.061520
4 spare_xor_0:B spare_xor_0:A 0.003876
*END

*D_NET w_out 0.006206
*CONN
*I w_q_reg:Q O
*P w_out O
*CAP
1 w_q_reg:Q 0.003103
2 w_out 0.003103
*RES
1 w_q_reg:Q w_out 0.074470
*END

*D_NET x_out 0.006930
*CONN
*I x_q_reg:Q O
*P x_out O
*CAP
1 x_q_reg:Q 0.003465
2 x_out 0.003465
*RES
1 x_q_reg:Q x_out 0.083157
*END

