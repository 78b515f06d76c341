*SPEF "IEEE 1481-1998"
*DESIGN "sdc_source_loop_limit"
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

*D_NET clk_l0 0.004893
*CONN
*I u_ckbuf_0:X O
*I z_q_reg:CLK I
*I y_q_reg:CLK I
*CAP
1 u_ckbuf_0:X 0.001728
2 z_q_reg:CLK 0.000718
3 y_q_reg:CLK 0.002446
*RES
1 u_ckbuf_0:X y_q_reg:CLK 0.041473
2 y_q_reg:CLK z_q_reg:CLK 0.017237
*END

*D_NET m 0.003279
*CONN
*I u_m_buf:X O
*I y_q_reg:D I
*CAP
1 u_m_buf:X 0.001639
2 y_q_reg:D 0.001639
*RES
1 u_m_buf:X y_q_reg:D 0.039347
*END

*D_NET m_in 0.001402
*CONN
*P m_in I
*I u_m_buf:A I
*CAP
1 m_in 0.000701
2 u_m_buf:A 0.000701
*RES
1 m_in u_m_buf:A 0.016821
*END

*D_NET rst_n 0.004666
*CONN
*P rst_n I
*I z_q_reg:RESET_B I
*I y_q_reg:RESET_B I
*CAP
1 rst_n 0.001615
2 z_q_reg:RESET_B 0.002333
3 y_q_reg:RESET_B 0.000718
*RES
1 rst_n z_q_reg:RESET_B 0.038760
2 z_q_reg:RESET_B y_q_reg:RESET_B 0.017237
*END

*D_NET s_in 0.003458
*CONN
*P s_in I
*I z_q_reg:D I
*CAP
1 s_in 0.001729
2 z_q_reg:D 0.001729
*RES
1 s_in z_q_reg:D 0.041490
*END

*D_NET spare_lo 0.000585
*CONN
*I u_spare_lo:L_LO O
*I spare_and_0:B I
*I spare_and_0:A I
*CAP
1 u_spare_lo:L_LO 0.000150
2 spare_and_0:B 0.000143
3 spare_and_0:A 0.000293
*RES
1 u_spare_lo:L_LO spare_and_0:A 0.003597
2 spare_and_0:A spare_and_0:B 0.003426
*END

*D_NET y_out 0.002324
*CONN
*I y_q_reg:Q O
*P y_out O
*CAP
1 y_q_reg:Q 0.001162
2 y_out 0.001162
*RES
1 y_q_reg:Q y_out 0.027890
*END

*D_NET z_out 0.002324
*CONN
*I z_q_reg:Q O
*P z_out O
*CAP
1 z_q_reg:Q 0.001162
2 z_out 0.001162
*RES
1 z_q_reg:Q z_out 0.027890
*END

