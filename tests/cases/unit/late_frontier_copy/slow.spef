*SPEF "IEEE 1481-1998"
*DESIGN "late_frontier_copy"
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

*D_NET clk 0.011873
*CONN
*P clk I
*I x_q_reg:CLK I
*I w_q_reg:CLK I
*I sel_q_reg:CLK I
*CAP
1 clk 0.000886
2 x_q_reg:CLK 0.005050
3 w_q_reg:CLK 0.002998
4 sel_q_reg:CLK 0.002938
*RES
1 clk sel_q_reg:CLK 0.021272
2 sel_q_reg:CLK x_q_reg:CLK 0.049248
3 x_q_reg:CLK w_q_reg:CLK 0.071957
*END

*D_NET d_in 0.006156
*CONN
*P d_in I
*I x_q_reg:D I
*CAP
1 d_in 0.003078
2 x_q_reg:D 0.003078
*RES
1 d_in x_q_reg:D 0.073866
*END

*D_NET m_out 0.011680
*CONN
*I u_mask:X O
*P m_out O
*CAP
1 u_mask:X 0.005840
2 m_out 0.005840
*RES
1 u_mask:X m_out 0.140163
*END

*D_NET mask_in 0.004033
*CONN
*P mask_in I
*I u_mask:A I
*CAP
1 mask_in 0.002016
2 u_mask:A 0.002016
*RES
1 mask_in u_mask:A 0.048393
*END

*D_NET rst_n 0.011409
*CONN
*P rst_n I
*I x_q_reg:RESET_B I
*I w_q_reg:RESET_B I
*I sel_q_reg:RESET_B I
*CAP
1 rst_n 0.000655
2 x_q_reg:RESET_B 0.005050
3 w_q_reg:RESET_B 0.002998
4 sel_q_reg:RESET_B 0.002707
*RES
1 rst_n sel_q_reg:RESET_B 0.015709
2 sel_q_reg:RESET_B x_q_reg:RESET_B 0.049248
3 x_q_reg:RESET_B w_q_reg:RESET_B 0.071957
*END

*D_NET sel 0.005848
*CONN
*I sel_q_reg:Q O
*I u_mask:B I
*I u_hold_0:A I
*CAP
1 sel_q_reg:Q 0.000539
2 u_mask:B 0.002924
3 u_hold_0:A 0.002385
*RES
1 sel_q_reg:Q u_mask:B 0.012939
2 u_mask:B u_hold_0:A 0.057234
*END

*D_NET sel_h0 0.000464
*CONN
*I u_hold_0:X O
*I u_hold_1:A I
*CAP
1 u_hold_0:X 0.000232
2 u_hold_1:A 0.000232
*RES
1 u_hold_0:X u_hold_1:A 0.005563
*END

*D_NET sel_in 0.001333
*CONN
*P sel_in I
*I sel_q_reg:D I
*CAP
1 sel_in 0.000667
2 sel_q_reg:D 0.000667
*RES
1 sel_in sel_q_reg:D 0.016000
*END

*D_NET sel_late 0.000481
*CONN
*I u_hold_1:X O
*I w_q_reg:D I
*CAP
1 u_hold_1:X 0.000241
2 w_q_reg:D 0.000241
*RES
1 u_hold_1:X w_q_reg:D 0.005774
*END

*D_NET spare_lo 0.000676
*CONN
*I u_spare_lo:L_LO O
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000195
2 spare_and_0:B 0.000143
3 spare_and_0:A 0.000338
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.004691
2 spare_and_0:A spare_and_0:B 0.003426
*END

*D_NET w_out 0.004752
*CONN
*I w_q_reg:Q O
*P w_out O
*CAP
1 w_q_reg:Q 0.002376
2 w_out 0.002376
*RES
1 w_q_reg:Q w_out 0.057029
*END

*D_NET x_out 0.010031
*CONN
*I x_q_reg:Q O
*P x_out O
*CAP
1 x_q_reg:Q 0.005015
2 x_out 0.005015
*RES
1 x_q_reg:Q x_out 0.120367
*END

