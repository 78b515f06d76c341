*SPEF "IEEE 1481-1998"
*DESIGN "t5_port_frontier"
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

*D_NET a_in 0.001006
*CONN
*P a_in I
*I u_n:A I
*CAP
1 a_in 0.000503
2 u_n:A 0.000503
*RES
1 a_in u_n:A 0.012061
*END

*D_NET b_in 0.001159
*CONN
*P b_in I
*I u_n:B I
*CAP
1 b_in 0.000579
2 u_n:B 0.000579
*RES
1 b_in u_n:B 0.013889
*END

*D_NET c_in 0.002401
*CONN
*P c_in I
*I u_m:B I
*CAP
1 c_in 0.001200
2 u_m:B 0.001200
*RES
1 c_in u_m:B 0.028779
*END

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

*D_NET clk_l0 0.006825
*CONN
*I u_ckbuf_0:X O
*I r_q_reg:CLK I
*I h_q_reg:CLK I
*I en_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 r_q_reg:CLK 0.001825
3 h_q_reg:CLK 0.000917
4 en_q_reg:CLK 0.003412
*RES
1 u_ckbuf_0:X en_q_reg:CLK 0.016063
2 en_q_reg:CLK h_q_reg:CLK 0.021991
3 en_q_reg:CLK r_q_reg:CLK 0.043758
*END

*D_NET en_in 0.002354
*CONN
*P en_in I
*I en_q_reg:D I
*CAP
1 en_in 0.001177
2 en_q_reg:D 0.001177
*RES
1 en_in en_q_reg:D 0.028214
*END

*D_NET en_out 0.003838
*CONN
*I u_en_out:X O
*P en_out O
*CAP
1 u_en_out:X 0.001919
2 en_out 0.001919
*RES
1 u_en_out:X en_out 0.046002
*END

*D_NET en_q 0.003449
*CONN
*I en_q_reg:Q O
*I u_en_out:A I
*CAP
1 en_q_reg:Q 0.001725
2 u_en_out:A 0.001725
*RES
1 en_q_reg:Q u_en_out:A 0.041346
*END

*D_NET h_in 0.000879
*CONN
*P h_in I
*I h_q_reg:D I
*CAP
1 h_in 0.000440
2 h_q_reg:D 0.000440
*RES
1 h_in h_q_reg:D 0.010542
*END

*D_NET h_out 0.003838
*CONN
*I u_h_out:X O
*P h_out O
*CAP
1 u_h_out:X 0.001919
2 h_out 0.001919
*RES
1 u_h_out:X h_out 0.046002
*END

*D_NET h_q 0.003449
*CONN
*I h_q_reg:Q O
*I u_h_out:A I
*CAP
1 h_q_reg:Q 0.001725
2 u_h_out:A 0.001725
*RES
1 h_q_reg:Q u_h_out:A 0.041346
*END

*D_NET m 0.001938
*CONN
*I u_m:X O
*I r_q_reg:D I
*CAP
1 u_m:X 0.000969
2 r_q_reg:D 0.000969
*RES
1 u_m:X r_q_reg:D 0.023235
*END

*D_NET n 0.000662
*CONN
*I u_n:X O
*I u_m:A I
*CAP
1 u_n:X 0.000331
2 u_m:A 0.000331
*RES
1 u_n:X u_m:A 0.007938
*END

*D_NET r_out 0.003248
*CONN
*I u_r_out:X O
*P r_out O
*CAP
1 u_r_out:X 0.001624
2 r_out 0.001624
*RES
1 u_r_out:X r_out 0.038933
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

*D_NET rst_n 0.006898
*CONN
*P rst_n I
*I r_q_reg:RESET_B I
*I h_q_reg:RESET_B I
*I en_q_reg:RESET_B I
*CAP
1 rst_n 0.000725
2 r_q_reg:RESET_B 0.001816
3 h_q_reg:RESET_B 0.000908
4 en_q_reg:RESET_B 0.003449
*RES
1 rst_n en_q_reg:RESET_B 0.017372
2 en_q_reg:RESET_B h_q_reg:RESET_B 0.021776
3 en_q_reg:RESET_B r_q_reg:RESET_B 0.043543
*END

*D_NET spare_lo 0.001764
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_inv_0:A I
*I spare_and_1:B I
*I spare_and_1:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000123
2 spare_nand_0:B 0.000226
3 spare_nand_0:A 0.000187
4 spare_inv_0:A 0.000112
5 spare_and_1:B 0.000268
6 spare_and_1:A 0.000304
7 spare_and_0:B 0.000117
8 spare_and_0:A 0.000427
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.002950
2 spare_and_0:A spare_and_0:B 0.002810
3 spare_and_0:A spare_and_1:A 0.004488
4 spare_and_1:A spare_and_1:B 0.002810
5 spare_and_1:B spare_nand_0:B 0.003614
6 spare_nand_0:B spare_nand_0:A 0.001795
7 spare_nand_0:A spare_inv_0:A 0.002679
*END

