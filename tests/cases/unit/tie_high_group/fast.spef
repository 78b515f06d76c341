*SPEF "IEEE 1481-1998"
*DESIGN "tie_high_group"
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

*D_NET a_in 0.004750
*CONN
*P a_in I
*I a_q_reg:D I
*CAP
1 a_in 0.002375
2 a_q_reg:D 0.002375
*RES
1 a_in a_q_reg:D 0.056937
*END

*D_NET a_out 0.004005
*CONN
*I a_q_reg:Q O
*P a_out O
*CAP
1 a_q_reg:Q 0.002002
2 a_out 0.002002
*RES
1 a_q_reg:Q a_out 0.048008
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

*D_NET clk_l0 0.009970
*CONN
*I u_ckbuf_0:X O
*I r_q_reg:CLK I
*I l1_q_reg:CLK I
*I l0_q_reg:CLK I
*I a_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.000670
2 r_q_reg:CLK 0.002785
3 l1_q_reg:CLK 0.002200
4 l0_q_reg:CLK 0.000262
5 a_q_reg:CLK 0.004053
*RES
1 u_ckbuf_0:X r_q_reg:CLK 0.016063
2 r_q_reg:CLK a_q_reg:CLK 0.050714
3 a_q_reg:CLK l1_q_reg:CLK 0.046451
4 l1_q_reg:CLK l0_q_reg:CLK 0.006283
*END

*D_NET d_in 0.005426
*CONN
*P d_in I
*I u_hold_mux:A1 I
*CAP
1 d_in 0.002713
2 u_hold_mux:A1 0.002713
*RES
1 d_in u_hold_mux:A1 0.065039
*END

*D_NET l0_out 0.000785
*CONN
*I l0_q_reg:Q O
*P l0_out O
*CAP
1 l0_q_reg:Q 0.000393
2 l0_out 0.000393
*RES
1 l0_q_reg:Q l0_out 0.009411
*END

*D_NET l1_out 0.000785
*CONN
*I l1_q_reg:Q O
*P l1_out O
*CAP
1 l1_q_reg:Q 0.000393
2 l1_out 0.000393
*RES
1 l1_q_reg:Q l1_out 0.009411
*END

*D_NET r_d 0.003188
*CONN
*I u_hold_mux:X O
*I r_q_reg:D I
*CAP
1 u_hold_mux:X 0.001594
2 r_q_reg:D 0.001594
*RES
1 u_hold_mux:X r_q_reg:D 0.038213
*END

*D_NET r_n 0.004622
*CONN
*I u_inv:Y O
*I u_hold_mux:A0 I
*I l1_q_reg:D I
*I l0_q_reg:D I
*CAP
1 u_inv:Y 0.000274
2 u_hold_mux:A0 0.002080
3 l1_q_reg:D 0.000231
4 l0_q_reg:D 0.002037
*RES
1 u_inv:Y u_hold_mux:A0 0.006564
2 u_hold_mux:A0 l0_q_reg:D 0.043309
3 l0_q_reg:D l1_q_reg:D 0.005535
*END

*D_NET r_out 0.006465
*CONN
*I r_q_reg:Q O
*I u_inv:A I
*P r_out O
*CAP
1 r_q_reg:Q 0.000183
2 u_inv:A 0.003233
3 r_out 0.003050
*RES
1 r_q_reg:Q u_inv:A 0.004385
2 u_inv:A r_out 0.073112
*END

*D_NET rst_n 0.010356
*CONN
*P rst_n I
*I r_q_reg:RESET_B I
*I l1_q_reg:RESET_B I
*I l0_q_reg:RESET_B I
*I a_q_reg:RESET_B I
*CAP
1 rst_n 0.000872
2 r_q_reg:RESET_B 0.002978
3 l1_q_reg:RESET_B 0.002200
4 l0_q_reg:RESET_B 0.000271
5 a_q_reg:RESET_B 0.004035
*RES
1 rst_n r_q_reg:RESET_B 0.020907
2 r_q_reg:RESET_B a_q_reg:RESET_B 0.050499
3 a_q_reg:RESET_B l1_q_reg:RESET_B 0.046236
4 l1_q_reg:RESET_B l0_q_reg:RESET_B 0.006498
*END

*D_NET sel 0.004492
*CONN
*P sel I
*I u_hold_mux:S I
*CAP
1 sel 0.002246
2 u_hold_mux:S 0.002246
*RES
1 sel u_hold_mux:S 0.053847
*END

*D_NET spare_lo 0.001541
*CONN
*I u_spare_lo:L_LO O
*I spare_dly_0:A I
*I spare_buf_1:A I
*I spare_buf_0:A I
*CAP
1 u_spare_lo:L_LO 0.000181
2 spare_dly_0:A 0.000583
3 spare_buf_1:A 0.000187
4 spare_buf_0:A 0.000589
*RES
1 u_spare_lo:L_LO spare_dly_0:A 0.004348
2 spare_dly_0:A spare_buf_0:A 0.009640
3 spare_buf_0:A spare_buf_1:A 0.004488
*END

