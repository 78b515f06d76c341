*SPEF "IEEE 1481-1998"
*DESIGN "r5_spare_flop"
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

*D_NET a_in 0.002808
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001404
2 a_q_reg:D 0.001404
*RES
1 a_in a_q_reg:D 0.033655
*END

*D_NET a_q 0.002700
*CONN
*I a_q_reg:Q O
*I u_flag_a:A I
*CAP
1 a_q_reg:Q 0.001350
2 u_flag_a:A 0.001350
*RES
1 a_q_reg:Q u_flag_a:A 0.032370
*END

*D_NET b_in 0.005644
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.002822
2 b_q_reg:D 0.002822
*RES
1 b_in b_q_reg:D 0.067652
*END

*D_NET b_q 0.000828
*CONN
*I b_q_reg:Q O
*I u_flag_b:A I
*CAP
1 b_q_reg:Q 0.000414
2 u_flag_b:A 0.000414
*RES
1 b_q_reg:Q u_flag_b:A 0.009930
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

*D_NET clk_l0 0.008192
*CONN
*I u_ckbuf_0:X O
*I spare_ff_1:CLK I
*I spare_ff_0:CLK I
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001044
2 spare_ff_1:CLK 0.000964
3 spare_ff_0:CLK 0.000964
4 b_q_reg:CLK 0.002087
5 a_q_reg:CLK 0.003132
*RES
1 u_ckbuf_0:X a_q_reg:CLK 0.025039
2 a_q_reg:CLK spare_ff_0:CLK 0.023113
3 a_q_reg:CLK b_q_reg:CLK 0.026928
4 b_q_reg:CLK spare_ff_1:CLK 0.023113
*END

*D_NET flag_a 0.002880
*CONN
*I u_flag_a:X O
*P flag_a O
*CAP
1 u_flag_a:X 0.001440
2 flag_a 0.001440
*RES
1 u_flag_a:X flag_a 0.034520
*END

*D_NET flag_b 0.002874
*CONN
*I u_flag_b:X O
*P flag_b O
*CAP
1 u_flag_b:X 0.001437
2 flag_b 0.001437
*RES
1 u_flag_b:X flag_b 0.034445
*END

*D_NET rst_l0 0.003210
*CONN
*I u_rstbuf_0:X O
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 u_rstbuf_0:X 0.000482
2 b_q_reg:RESET_B 0.001123
3 a_q_reg:RESET_B 0.001605
*RES
1 u_rstbuf_0:X a_q_reg:RESET_B 0.011557
2 a_q_reg:RESET_B b_q_reg:RESET_B 0.026928
*END

*D_NET rst_n 0.001457
*CONN
*P rst_n I
*I u_rstbuf_0:A I
*CAP
1 rst_n 0.000728
2 u_rstbuf_0:A 0.000728
*RES
1 rst_n u_rstbuf_0:A 0.017461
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

*D_NET spare_lo 0.005143
*CONN
*I u_spare_lo:L_LO O
*I spare_or_0:B I
*I spare_or_0:A I
*I spare_nand_1:B I
*I spare_nand_1:A I
*I spare_nand_0:B I
*I spare_nand_0:A I
*I spare_inv_0:A I
*I spare_ff_1:D I
*I spare_ff_0:D I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000718
2 spare_or_0:B 0.000429
3 spare_or_0:A 0.000242
4 spare_nand_1:B 0.000187
5 spare_nand_1:A 0.000187
6 spare_nand_0:B 0.000261
7 spare_nand_0:A 0.000187
8 spare_inv_0:A 0.000295
9 spare_ff_1:D 0.001055
10 spare_ff_0:D 0.000344
11 spare_buf_0:A 0.001238
*RES
1 u_spare_lo:L_LO spare_ff_0:D 0.008247
2 u_spare_lo:L_LO spare_or_0:B 0.008962
3 spare_or_0:B spare_or_0:A 0.001332
4 spare_or_0:A spare_nand_0:B 0.004465
5 spare_nand_0:B spare_nand_0:A 0.001795
6 spare_nand_0:A spare_nand_1:B 0.002693
7 spare_nand_1:B spare_nand_1:A 0.001795
8 spare_nand_1:A spare_inv_0:A 0.002679
9 spare_inv_0:A spare_buf_0:A 0.004385
10 spare_buf_0:A spare_ff_1:D 0.025301
*END

