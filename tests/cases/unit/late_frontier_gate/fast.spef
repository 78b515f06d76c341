*SPEF "IEEE 1481-1998"
*DESIGN "late_frontier_gate"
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

*D_NET a 0.002618
*CONN
*I a_q_reg:Q O
*I u_par:A I
*CAP
1 a_q_reg:Q 0.001309
2 u_par:A 0.001309
*RES
1 a_q_reg:Q u_par:A 0.031383
*END

*D_NET a_in 0.001095
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.000547
2 a_q_reg:D 0.000547
*RES
1 a_in a_q_reg:D 0.013123
*END

*D_NET b 0.000712
*CONN
*I b_q_reg:Q O
*I u_par:B I
*CAP
1 b_q_reg:Q 0.000356
2 u_par:B 0.000356
*RES
1 b_q_reg:Q u_par:B 0.008532
*END

*D_NET b_in 0.003561
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.001781
2 b_q_reg:D 0.001781
*RES
1 b_in b_q_reg:D 0.042687
*END

*D_NET clk 0.008850
*CONN
*P clk I
*I x_q_reg:CLK I
*I w_q_reg:CLK I
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 clk 0.000728
2 x_q_reg:CLK 0.002611
3 w_q_reg:CLK 0.000739
4 b_q_reg:CLK 0.002958
5 a_q_reg:CLK 0.001814
*RES
1 clk a_q_reg:CLK 0.017447
2 a_q_reg:CLK b_q_reg:CLK 0.026030
3 b_q_reg:CLK x_q_reg:CLK 0.044880
4 x_q_reg:CLK w_q_reg:CLK 0.017728
*END

*D_NET d_in 0.007600
*CONN
*P d_in I
*I x_q_reg:D I
*CAP
1 d_in 0.003800
2 x_q_reg:D 0.003800
*RES
1 d_in x_q_reg:D 0.091102
*END

*D_NET m0_out 0.015936
*CONN
*I u_mask_0:X O
*P m0_out O
*CAP
1 u_mask_0:X 0.007968
2 m0_out 0.007968
*RES
1 u_mask_0:X m0_out 0.191030
*END

*D_NET m1_out 0.014200
*CONN
*I u_mask_1:X O
*P m1_out O
*CAP
1 u_mask_1:X 0.007100
2 m1_out 0.007100
*RES
1 u_mask_1:X m1_out 0.170217
*END

*D_NET m2_out 0.012089
*CONN
*I u_mask_2:X O
*P m2_out O
*CAP
1 u_mask_2:X 0.006045
2 m2_out 0.006045
*RES
1 u_mask_2:X m2_out 0.144916
*END

*D_NET m3_out 0.006837
*CONN
*I u_mask_3:X O
*P m3_out O
*CAP
1 u_mask_3:X 0.003418
2 m3_out 0.003418
*RES
1 u_mask_3:X m3_out 0.081953
*END

*D_NET m4_out 0.004951
*CONN
*I u_mask_4:X O
*P m4_out O
*CAP
1 u_mask_4:X 0.002475
2 m4_out 0.002475
*RES
1 u_mask_4:X m4_out 0.059344
*END

*D_NET m5_out 0.002615
*CONN
*I u_mask_5:X O
*P m5_out O
*CAP
1 u_mask_5:X 0.001308
2 m5_out 0.001308
*RES
1 u_mask_5:X m5_out 0.031351
*END

*D_NET mask_in 0.031808
*CONN
*P mask_in I
*I u_mask_5:A I
*I u_mask_4:A I
*I u_mask_3:A I
*I u_mask_2:A I
*I u_mask_1:A I
*I u_mask_0:A I
*CAP
1 mask_in 0.004956
2 u_mask_5:A 0.002200
3 u_mask_4:A 0.004175
4 u_mask_3:A 0.004761
5 u_mask_2:A 0.004873
6 u_mask_1:A 0.003987
7 u_mask_0:A 0.006856
*RES
1 mask_in u_mask_0:A 0.118820
2 u_mask_0:A u_mask_1:A 0.045553
3 u_mask_1:A u_mask_2:A 0.050041
4 u_mask_2:A u_mask_3:A 0.066787
5 u_mask_3:A u_mask_4:A 0.047348
6 u_mask_4:A u_mask_5:A 0.052734
*END

*D_NET par 0.027515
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
1 u_par:X 0.000388
2 u_mask_5:B 0.002200
3 u_mask_4:B 0.004175
4 u_mask_3:B 0.004609
5 u_mask_2:B 0.004722
6 u_mask_1:B 0.003987
7 u_mask_0:B 0.004473
8 u_hold_0:A 0.002961
*RES
1 u_par:X u_hold_0:A 0.009308
2 u_hold_0:A u_mask_0:B 0.061687
3 u_mask_0:B u_mask_1:B 0.045553
4 u_mask_1:B u_mask_2:B 0.050041
5 u_mask_2:B u_mask_3:B 0.063159
6 u_mask_3:B u_mask_4:B 0.047348
7 u_mask_4:B u_mask_5:B 0.052734
*END

*D_NET par_h0 0.000456
*CONN
*I u_hold_0:X O
*I u_hold_1:A I
*CAP
1 u_hold_0:X 0.000228
2 u_hold_1:A 0.000228
*RES
1 u_hold_0:X u_hold_1:A 0.005460
*END

*D_NET par_late 0.000470
*CONN
*I u_hold_1:X O
*I w_q_reg:D I
*CAP
1 u_hold_1:X 0.000235
2 w_q_reg:D 0.000235
*RES
1 u_hold_1:X w_q_reg:D 0.005633
*END

*D_NET rst_n 0.008451
*CONN
*P rst_n I
*I x_q_reg:RESET_B I
*I w_q_reg:RESET_B I
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.000537
2 x_q_reg:RESET_B 0.002602
3 w_q_reg:RESET_B 0.000730
4 b_q_reg:RESET_B 0.002958
5 a_q_reg:RESET_B 0.001623
*RES
1 rst_n a_q_reg:RESET_B 0.012884
2 a_q_reg:RESET_B b_q_reg:RESET_B 0.026030
3 b_q_reg:RESET_B x_q_reg:RESET_B 0.044880
4 x_q_reg:RESET_B w_q_reg:RESET_B 0.017513
*END

*D_NET spare_lo 0.005416
*CONN
*I u_spare_lo:L_LO O
*I spare_xor_0:B I
*I spare_xor_0:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000354
2 spare_xor_0:B 0.002237
3 spare_xor_0:A 0.000133
4 spare_and_0:B 0.002222
5 spare_and_0:A 0.000471
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.008476
2 spare_and_0:A spare_and_0:B 0.002810
3 spare_and_0:B spare_xor_0:B 0.050457
4 spare_xor_0:B spare_xor_0:A 0.003179
*END

*D_NET w_out 0.017076
*CONN
*I w_q_reg:Q O
*P w_out O
*CAP
1 w_q_reg:Q 0.008538
2 w_out 0.008538
*RES
1 w_q_reg:Q w_out 0.204695
*END

*D_NET x_out 0.017671
*CONN
*I x_q_reg:Q O
*P x_out O
*CAP
1 x_q_reg:Q 0.008835
2 x_out 0.008835
*RES
1 x_q_reg:Q x_out 0.211820
*END

