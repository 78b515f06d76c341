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

*D_NET a_in 0.000898
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.000449
2 a_q_reg:D 0.000449
*RES
1 a_in a_q_reg:D 0.010767
*END

*D_NET a_out 0.006401
*CONN
*I a_q_reg:Q O
*P a_out O
*CAP
1 a_q_reg:Q 0.003201
2 a_out 0.003201
*RES
1 a_q_reg:Q a_out 0.076731
*END

*D_NET b_in 0.001636
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.000818
2 b_q_reg:D 0.000818
*RES
1 b_in b_q_reg:D 0.019612
*END

*D_NET b_out 0.006991
*CONN
*I b_q_reg:Q O
*P b_out O
*CAP
1 b_q_reg:Q 0.003495
2 b_out 0.003495
*RES
1 b_q_reg:Q b_out 0.083799
*END

*D_NET clk 0.007277
*CONN
*P clk I
*I g_q_reg:CLK I
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 clk 0.000915
2 g_q_reg:CLK 0.002134
3 b_q_reg:CLK 0.002724
4 a_q_reg:CLK 0.001505
*RES
1 clk a_q_reg:CLK 0.021935
2 a_q_reg:CLK b_q_reg:CLK 0.014137
3 b_q_reg:CLK g_q_reg:CLK 0.051163
*END

*D_NET g_in 0.004382
*CONN
*P g_in I
*I u_g_x:A I
*CAP
1 g_in 0.002191
2 u_g_x:A 0.002191
*RES
1 g_in u_g_x:A 0.052528
*END

*D_NET g_out 0.003247
*CONN
*I g_q_reg:Q O
*P g_out O
*CAP
1 g_q_reg:Q 0.001623
2 g_out 0.001623
*RES
1 g_q_reg:Q g_out 0.038919
*END

*D_NET g_x 0.000441
*CONN
*I u_g_x:X O
*I g_q_reg:D I
*CAP
1 u_g_x:X 0.000220
2 g_q_reg:D 0.000220
*RES
1 u_g_x:X g_q_reg:D 0.005283
*END

*D_NET rst_n 0.007162
*CONN
*P rst_n I
*I g_q_reg:RESET_B I
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.000848
2 g_q_reg:RESET_B 0.002143
3 b_q_reg:RESET_B 0.003581
4 a_q_reg:RESET_B 0.000590
*RES
1 rst_n b_q_reg:RESET_B 0.020336
2 b_q_reg:RESET_B a_q_reg:RESET_B 0.014137
3 b_q_reg:RESET_B g_q_reg:RESET_B 0.051378
*END

*D_NET spare_lo 0.009504
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_near:A I
*I spare_buf_far:A I
*CAP
1 u_spare_lo:L_LO 0.004752
2 spare_buf_near:A 0.000799
3 spare_buf_far:A 0.003953
*RES
1 u_spare_lo:L_LO spare_buf_near:A 0.019149
2 u_spare_lo:L_LO spare_buf_far:A 0.094772
*END

*D_NET x_in 0.005237
*CONN
*P x_in I
*I u_g_x:B I
*CAP
1 x_in 0.002618
2 u_g_x:B 0.002618
*RES
1 x_in u_g_x:B 0.062776
*END

