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

*D_NET clk 0.009748
*CONN
*P clk I
*I x_q_reg:CLK I
*I w_q_reg:CLK I
*I sel_q_reg:CLK I
*CAP
1 clk 0.000728
2 x_q_reg:CLK 0.004146
3 w_q_reg:CLK 0.002462
4 sel_q_reg:CLK 0.002413
*RES
1 clk sel_q_reg:CLK 0.017447
2 sel_q_reg:CLK x_q_reg:CLK 0.040392
3 x_q_reg:CLK w_q_reg:CLK 0.059017
*END

*D_NET d_in 0.005054
*CONN
*P d_in I
*I x_q_reg:D I
*CAP
1 d_in 0.002527
2 x_q_reg:D 0.002527
*RES
1 d_in x_q_reg:D 0.060583
*END

*D_NET m_out 0.009590
*CONN
*I u_mask:X O
*P m_out O
*CAP
1 u_mask:X 0.004795
2 m_out 0.004795
*RES
1 u_mask:X m_out 0.114958
*END

*D_NET mask_in 0.003311
*CONN
*P mask_in I
*I u_mask:A I
*CAP
1 mask_in 0.001656
2 u_mask:A 0.001656
*RES
1 mask_in u_mask:A 0.039691
*END

*D_NET rst_n 0.009368
*CONN
*P rst_n I
*I x_q_reg:RESET_B I
*I w_q_reg:RESET_B I
*I sel_q_reg:RESET_B I
*CAP
1 rst_n 0.000537
2 x_q_reg:RESET_B 0.004146
3 w_q_reg:RESET_B 0.002462
4 sel_q_reg:RESET_B 0.002222
*RES
1 rst_n sel_q_reg:RESET_B 0.012884
2 sel_q_reg:RESET_B x_q_reg:RESET_B 0.040392
3 x_q_reg:RESET_B w_q_reg:RESET_B 0.059017
*END

*D_NET sel 0.004801
*CONN
*I sel_q_reg:Q O
*I u_mask:B I
*I u_hold_0:A I
*CAP
1 sel_q_reg:Q 0.000443
2 u_mask:B 0.002401
3 u_hold_0:A 0.001958
*RES
1 sel_q_reg:Q u_mask:B 0.010612
2 u_mask:B u_hold_0:A 0.046942
*END

*D_NET sel_h0 0.000381
*CONN
*I u_hold_0:X O
*I u_hold_1:A I
*CAP
1 u_hold_0:X 0.000190
2 u_hold_1:A 0.000190
*RES
1 u_hold_0:X u_hold_1:A 0.004563
*END

*D_NET sel_in 0.001095
*CONN
*P sel_in I
*I sel_q_reg:D I
*CAP
1 sel_in 0.000547
2 sel_q_reg:D 0.000547
*RES
1 sel_in sel_q_reg:D 0.013123
*END

*D_NET sel_late 0.000395
*CONN
*I u_hold_1:X O
*I w_q_reg:D I
*CAP
1 u_hold_1:X 0.000198
2 w_q_reg:D 0.000198
*RES
1 u_hold_1:X w_q_reg:D 0.004736
*END

*D_NET spare_lo 0.000555
*CONN
*I u_spare_lo:L_LO O
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000160
2 spare_and_0:B 0.000117
3 spare_and_0:A 0.000278
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003848
2 spare_and_0:A spare_and_0:B 0.002810
*END

*D_NET w_out 0.003902
*CONN
*I w_q_reg:Q O
*P w_out O
*CAP
1 w_q_reg:Q 0.001951
2 w_out 0.001951
*RES
1 w_q_reg:Q w_out 0.046773
*END

*D_NET x_out 0.008236
*CONN
*I x_q_reg:Q O
*P x_out O
*CAP
1 x_q_reg:Q 0.004118
2 x_out 0.004118
*RES
1 x_q_reg:Q x_out 0.098722
*END

