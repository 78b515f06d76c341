*SPEF "IEEE 1481-1998"
*DESIGN "hold_fix_taken_spare"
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

*D_NET a_in 0.001094
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.000547
2 a_q_reg:D 0.000547
*RES
1 a_in a_q_reg:D 0.013127
*END

*D_NET a_out 0.007796
*CONN
*I a_q_reg:Q O
*P a_out O
*CAP
1 a_q_reg:Q 0.003898
2 a_out 0.003898
*RES
1 a_q_reg:Q a_out 0.093554
*END

*D_NET b_in 0.001993
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.000996
2 b_q_reg:D 0.000996
*RES
1 b_in b_q_reg:D 0.023911
*END

*D_NET b_out 0.008514
*CONN
*I b_q_reg:Q O
*P b_out O
*CAP
1 b_q_reg:Q 0.004257
2 b_out 0.004257
*RES
1 b_q_reg:Q b_out 0.102172
*END

*D_NET clk 0.008863
*CONN
*P clk I
*I g_q_reg:CLK I
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 clk 0.001114
2 g_q_reg:CLK 0.002599
3 b_q_reg:CLK 0.003317
4 a_q_reg:CLK 0.001833
*RES
1 clk a_q_reg:CLK 0.026744
2 a_q_reg:CLK b_q_reg:CLK 0.017237
3 b_q_reg:CLK g_q_reg:CLK 0.062381
*END

*D_NET g_in 0.005337
*CONN
*P g_in I
*I u_g_x:A I
*CAP
1 g_in 0.002669
2 u_g_x:A 0.002669
*RES
1 g_in u_g_x:A 0.064045
*END

*D_NET g_out 0.003954
*CONN
*I g_q_reg:Q O
*P g_out O
*CAP
1 g_q_reg:Q 0.001977
2 g_out 0.001977
*RES
1 g_q_reg:Q g_out 0.047453
*END

*D_NET g_x 0.000537
*CONN
*I u_g_x:X O
*I g_q_reg:D I
*CAP
1 u_g_x:X 0.000268
2 g_q_reg:D 0.000268
*RES
1 u_g_x:X g_q_reg:D 0.006441
*END

*D_NET rst_n 0.008723
*CONN
*P rst_n I
*I g_q_reg:RESET_B I
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.001033
2 g_q_reg:RESET_B 0.002610
3 b_q_reg:RESET_B 0.004361
4 a_q_reg:RESET_B 0.000718
*RES
1 rst_n b_q_reg:RESET_B 0.024795
2 b_q_reg:RESET_B a_q_reg:RESET_B 0.017237
3 b_q_reg:RESET_B g_q_reg:RESET_B 0.062643
*END

*D_NET spare_lo 0.011575
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_near:A I
*I spare_buf_far:A I
*CAP
1 u_spare_lo:L_LO 0.005787
2 spare_buf_near:A 0.000973
3 spare_buf_far:A 0.004815
*RES
1 u_spare_lo:L_LO spare_buf_near:A 0.023347
2 u_spare_lo:L_LO spare_buf_far:A 0.115550
*END

*D_NET x_in 0.006378
*CONN
*P x_in I
*I u_g_x:B I
*CAP
1 x_in 0.003189
2 u_g_x:B 0.003189
*RES
1 x_in u_g_x:B 0.076540
*END

