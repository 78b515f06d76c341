*SPEF "IEEE 1481-1998"
*DESIGN "exception_multicycle"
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

*D_NET a_in 0.002648
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.001324
2 a_q_reg:D 0.001324
*RES
1 a_in a_q_reg:D 0.031748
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

*D_NET b_in 0.004600
*CONN
*P b_in I
*I b_q_reg:D I
*CAP
1 b_in 0.002300
2 b_q_reg:D 0.002300
*RES
1 b_in b_q_reg:D 0.055142
*END

*D_NET b_out 0.004515
*CONN
*I b_q_reg:Q O
*P b_out O
*CAP
1 b_q_reg:Q 0.002258
2 b_out 0.002258
*RES
1 b_q_reg:Q b_out 0.054122
*END

*D_NET c_in 0.003293
*CONN
*P c_in I
*I c_q_reg:D I
*CAP
1 c_in 0.001646
2 c_q_reg:D 0.001646
*RES
1 c_in c_q_reg:D 0.039471
*END

*D_NET c_out 0.004744
*CONN
*I c_q_reg:Q O
*P c_out O
*CAP
1 c_q_reg:Q 0.002372
2 c_out 0.002372
*RES
1 c_q_reg:Q c_out 0.056871
*END

*D_NET cka_l0 0.003586
*CONN
*I u_cka_0:X O
*I b_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_cka_0:X 0.000670
2 b_q_reg:CLK 0.001123
3 a_q_reg:CLK 0.001793
*RES
1 u_cka_0:X a_q_reg:CLK 0.016063
2 a_q_reg:CLK b_q_reg:CLK 0.026928
*END

*D_NET ckb_l0 0.003586
*CONN
*I u_ckb_0:X O
*I c_q_reg:CLK I
*CAP
1 u_ckb_0:X 0.001793
2 c_q_reg:CLK 0.001793
*RES
1 u_ckb_0:X c_q_reg:CLK 0.042991
*END

*D_NET clk_a 0.000482
*CONN
*P clk_a I
*I u_cka_0:A I
*CAP
1 clk_a 0.000241
2 u_cka_0:A 0.000241
*RES
1 clk_a u_cka_0:A 0.005774
*END

*D_NET clk_b 0.000482
*CONN
*P clk_b I
*I u_ckb_0:A I
*CAP
1 clk_b 0.000241
2 u_ckb_0:A 0.000241
*RES
1 clk_b u_ckb_0:A 0.005774
*END

*D_NET rst_n 0.005217
*CONN
*P rst_n I
*I c_q_reg:RESET_B I
*I b_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.001167
2 c_q_reg:RESET_B 0.000319
3 b_q_reg:RESET_B 0.001442
4 a_q_reg:RESET_B 0.002290
*RES
1 rst_n a_q_reg:RESET_B 0.027975
2 a_q_reg:RESET_B b_q_reg:RESET_B 0.026928
3 b_q_reg:RESET_B c_q_reg:RESET_B 0.007639
*END

*D_NET spare_lo 0.000418
*CONN
*I u_spare_lo:L_LO O
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000209
2 spare_buf_0:A 0.000209
*RES
1 u_spare_lo:L_LO spare_buf_0:A 0.005012
*END

