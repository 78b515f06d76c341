*SPEF "IEEE 1481-1998"
*DESIGN "t7_partial_outputs"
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
*I y_q_reg:CLK I
*I s_q_reg:CLK I
*I p_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000816
2 y_q_reg:CLK 0.001824
3 s_q_reg:CLK 0.000399
4 p_q_reg:CLK 0.003039
*RES
1 u_ckbuf_0:X p_q_reg:CLK 0.019585
2 p_q_reg:CLK s_q_reg:CLK 0.009576
3 p_q_reg:CLK y_q_reg:CLK 0.043776
*END

*D_NET n_out 0.002595
*CONN
*I u_n_out:X O
*P n_out O
*CAP
1 u_n_out:X 0.001298
2 n_out 0.001298
*RES
1 u_n_out:X n_out 0.031145
*END

*D_NET p_in 0.002508
*CONN
*P p_in I
*I p_q_reg:D I
*CAP
1 p_in 0.001254
2 p_q_reg:D 0.001254
*RES
1 p_in p_q_reg:D 0.030090
*END

*D_NET p_out 0.002595
*CONN
*I u_p_out:X O
*P p_out O
*CAP
1 u_p_out:X 0.001298
2 p_out 0.001298
*RES
1 u_p_out:X p_out 0.031145
*END

*D_NET p_q 0.005347
*CONN
*I p_q_reg:Q O
*I y_q_reg:D I
*I u_p_out:A I
*CAP
1 p_q_reg:Q 0.000786
2 y_q_reg:D 0.002673
3 u_p_out:A 0.001888
*RES
1 p_q_reg:Q y_q_reg:D 0.018856
2 y_q_reg:D u_p_out:A 0.045304
*END

*D_NET rst_n 0.005830
*CONN
*P rst_n I
*I y_q_reg:RESET_B I
*I s_q_reg:RESET_B I
*I p_q_reg:RESET_B I
*CAP
1 rst_n 0.000703
2 y_q_reg:RESET_B 0.001824
3 s_q_reg:RESET_B 0.001091
4 p_q_reg:RESET_B 0.002212
*RES
1 rst_n s_q_reg:RESET_B 0.016872
2 s_q_reg:RESET_B p_q_reg:RESET_B 0.009314
3 p_q_reg:RESET_B y_q_reg:RESET_B 0.043776
*END

*D_NET s_in 0.002352
*CONN
*P s_in I
*I s_q_reg:D I
*CAP
1 s_in 0.001176
2 s_q_reg:D 0.001176
*RES
1 s_in s_q_reg:D 0.028221
*END

*D_NET s_out 0.002595
*CONN
*I u_s_out:X O
*P s_out O
*CAP
1 u_s_out:X 0.001298
2 s_out 0.001298
*RES
1 u_s_out:X s_out 0.031145
*END

*D_NET s_q 0.006549
*CONN
*I s_q_reg:Q O
*I u_s_out:A I
*I u_n_out:A I
*CAP
1 s_q_reg:Q 0.002556
2 u_s_out:A 0.003275
3 u_n_out:A 0.000718
*RES
1 s_q_reg:Q u_s_out:A 0.061355
2 u_s_out:A u_n_out:A 0.017237
*END

*D_NET spare_lo 0.000951
*CONN
*I u_spare_lo:L_LO O
*I spare_inv_0:A I
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_inv_0:A 0.000183
3 spare_and_0:B 0.000326
4 spare_and_0:A 0.000293
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003597
2 spare_and_0:A spare_and_0:B 0.003426
3 spare_and_0:B spare_inv_0:A 0.004389
*END

*D_NET y_out 0.002595
*CONN
*I u_y_out:X O
*P y_out O
*CAP
1 u_y_out:X 0.001298
2 y_out 0.001298
*RES
1 u_y_out:X y_out 0.031145
*END

*D_NET y_q 0.002700
*CONN
*I y_q_reg:Q O
*I u_y_out:A I
*CAP
1 y_q_reg:Q 0.001350
2 u_y_out:A 0.001350
*RES
1 y_q_reg:Q u_y_out:A 0.032399
*END

