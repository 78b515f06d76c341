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

*D_NET a_in 0.002508
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001254
2 a_q_reg:D 0.001254
*RES
1 a_in a_q_reg:D 0.030090
*END

*D_NET a_q 0.001009
*CONN
*I a_q_reg:Q O
*I u_out_hit:A I
*I u_out_a:A I
*CAP
1 a_q_reg:Q 0.000276
2 u_out_hit:A 0.000228
3 u_out_a:A 0.000504
*RES
1 a_q_reg:Q u_out_a:A 0.006635
2 u_out_a:A u_out_hit:A 0.005472
*END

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

*D_NET clk_l0 0.006078
*CONN
*I u_ckbuf_0:X O
*I spare_ff_1:CLK I
*I spare_ff_0:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 spare_ff_1:CLK 0.001368
3 spare_ff_0:CLK 0.002223
4 a_q_reg:CLK 0.001671
*RES
1 u_ckbuf_0:X a_q_reg:CLK 0.019585
2 a_q_reg:CLK spare_ff_0:CLK 0.020520
3 spare_ff_0:CLK spare_ff_1:CLK 0.032832
*END

*D_NET out_a 0.007155
*CONN
*I u_out_a:X O
*P out_a O
*CAP
1 u_out_a:X 0.003578
2 out_a 0.003578
*RES
1 u_out_a:X out_a 0.085865
*END

*D_NET out_hit 0.007148
*CONN
*I u_out_hit:X O
*P out_hit O
*CAP
1 u_out_hit:X 0.003574
2 out_hit 0.003574
*RES
1 u_out_hit:X out_hit 0.085774
*END

*D_NET rst_n 0.002124
*CONN
*P rst_n I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.001062
2 a_q_reg:RESET_B 0.001062
*RES
1 rst_n a_q_reg:RESET_B 0.025490
*END

*D_NET spare_hi 0.003535
*CONN
*I u_spare_hi:L_HI O
*I spare_ff_1:RESET_B I
*I spare_ff_0:RESET_B I
*CAP
1 u_spare_hi:L_HI 0.000399
2 spare_ff_1:RESET_B 0.001368
3 spare_ff_0:RESET_B 0.001767
*RES
1 u_spare_hi:L_HI spare_ff_0:RESET_B 0.009587
2 spare_ff_0:RESET_B spare_ff_1:RESET_B 0.032832
*END

*D_NET spare_lo 0.005117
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
1 u_spare_lo:L_LO 0.000241
2 spare_nand_0:B 0.000320
3 spare_nand_0:A 0.000227
4 spare_inv_0:A 0.000486
5 spare_ff_1:D 0.001368
6 spare_ff_0:D 0.001718
7 spare_and_0:B 0.000372
8 spare_and_0:A 0.000384
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.005785
2 spare_and_0:A spare_and_0:B 0.003426
3 spare_and_0:B spare_nand_0:B 0.005500
4 spare_nand_0:B spare_nand_0:A 0.002189
5 spare_nand_0:A spare_inv_0:A 0.003266
6 spare_inv_0:A spare_ff_0:D 0.008402
7 spare_ff_0:D spare_ff_1:D 0.032832
*END

