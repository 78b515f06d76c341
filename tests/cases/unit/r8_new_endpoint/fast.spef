*SPEF "IEEE 1481-1998"
*DESIGN "r8_new_endpoint"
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

*D_NET a_in 0.002059
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001029
2 a_q_reg:D 0.001029
*RES
1 a_in a_q_reg:D 0.024679
*END

*D_NET a_q 0.000828
*CONN
*I a_q_reg:Q O
*I u_out_hit:A I
*I u_out_a:A I
*CAP
1 a_q_reg:Q 0.000227
2 u_out_hit:A 0.000187
3 u_out_a:A 0.000414
*RES
1 a_q_reg:Q u_out_a:A 0.005442
2 u_out_a:A u_out_hit:A 0.004488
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

*D_NET clk_l0 0.004990
*CONN
*I u_ckbuf_0:X O
*I spare_ff_1:CLK I
*I spare_ff_0:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 spare_ff_1:CLK 0.001123
3 spare_ff_0:CLK 0.001825
4 a_q_reg:CLK 0.001372
*RES
1 u_ckbuf_0:X a_q_reg:CLK 0.016063
2 a_q_reg:CLK spare_ff_0:CLK 0.016830
3 spare_ff_0:CLK spare_ff_1:CLK 0.026928
*END

*D_NET out_a 0.005875
*CONN
*I u_out_a:X O
*P out_a O
*CAP
1 u_out_a:X 0.002937
2 out_a 0.002937
*RES
1 u_out_a:X out_a 0.070424
*END

*D_NET out_hit 0.005869
*CONN
*I u_out_hit:X O
*P out_hit O
*CAP
1 u_out_hit:X 0.002934
2 out_hit 0.002934
*RES
1 u_out_hit:X out_hit 0.070349
*END

*D_NET rst_n 0.001744
*CONN
*P rst_n I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.000872
2 a_q_reg:RESET_B 0.000872
*RES
1 rst_n a_q_reg:RESET_B 0.020907
*END

*D_NET spare_hi 0.002902
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_1:RESET_B I
*I spare_ff_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000328
2 spare_ff_1:RESET_B 0.001123
3 spare_ff_0:RESET_B 0.001451
*RES
1 u_spare_hi:L_HI spare_ff_0:RESET_B 0.007863
2 spare_ff_0:RESET_B spare_ff_1:RESET_B 0.026928
*END

*D_NET spare_lo 0.004201
*CONN
*I u_spare_lo:L_LO O
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_inv_0:A I
*I spare_ff_1:D I
*I spare_ff_0:D I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000198
2 spare_nand_0:B 0.000263
3 spare_nand_0:A 0.000187
4 spare_inv_0:A 0.000399
5 spare_ff_1:D 0.001123
6 spare_ff_0:D 0.001411
7 spare_and_0:B 0.000305
8 spare_and_0:A 0.000315
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.004745
2 spare_and_0:A spare_and_0:B 0.002810
3 spare_and_0:B spare_nand_0:B 0.004511
4 spare_nand_0:B spare_nand_0:A 0.001795
5 spare_nand_0:A spare_inv_0:A 0.002679
6 spare_inv_0:A spare_ff_0:D 0.006891
7 spare_ff_0:D spare_ff_1:D 0.026928
*END

