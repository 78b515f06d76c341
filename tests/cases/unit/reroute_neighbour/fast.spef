*SPEF "IEEE 1481-1998"
*DESIGN "reroute_neighbour"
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

*D_NET a_in 0.002784
*CONN
*P a_in I
*I u_quiet:A I
*I u_hot:A I
*I u_faint:A I
*CAP
1 a_in 0.000802
2 u_quiet:A 0.000590
3 u_hot:A 0.000263
4 u_faint:A 0.001129
*RES
1 a_in u_faint:A 0.019238
2 u_faint:A u_quiet:A 0.007835
3 u_quiet:A u_hot:A 0.006302
*END

*D_NET b_in 0.002354
*CONN
*P b_in I
*I u_tap:A I
*CAP
1 b_in 0.001177
2 u_tap:A 0.001177
*RES
1 b_in u_tap:A 0.028214
*END

*D_NET clk 0.007876
*CONN
*P clk I
*I quiet_reg:CLK I
*I hot_reg:CLK I
*I faint_reg:CLK I
*CAP
1 clk 0.003349
2 quiet_reg:CLK 0.000590
3 hot_reg:CLK 0.003676
4 faint_reg:CLK 0.000262
*RES
1 clk hot_reg:CLK 0.080279
2 hot_reg:CLK quiet_reg:CLK 0.007854
3 quiet_reg:CLK faint_reg:CLK 0.006283
*END

*D_NET f_out 0.001534
*CONN
*I faint_reg:Q O
*P f_out O
*CAP
1 faint_reg:Q 0.000767
2 f_out 0.000767
*RES
1 faint_reg:Q f_out 0.018387
*END

*D_NET faint 0.004134
*CONN
*I u_faint:X O
*I faint_reg:D I
*CAP
1 u_faint:X 0.001599
2 faint_reg:D 0.002067
3 hot_reg:D u_faint:X 0.000468
*RES
1 u_faint:X faint_reg:D 0.049550
*END

*D_NET h_out 0.001534
*CONN
*I hot_reg:Q O
*P h_out O
*CAP
1 hot_reg:Q 0.000767
2 h_out 0.000767
*RES
1 hot_reg:Q h_out 0.018387
*END

*D_NET hot 0.004134
*CONN
*I u_hot:X O
*I hot_reg:D I
*CAP
1 u_hot:X 0.000819
2 hot_reg:D 0.001599
3 u_hot:X u_quiet:X 0.001248
4 hot_reg:D u_faint:X 0.000468
*RES
1 u_hot:X hot_reg:D 0.049550
*END

*D_NET q_out 0.001534
*CONN
*I quiet_reg:Q O
*P q_out O
*CAP
1 quiet_reg:Q 0.000767
2 q_out 0.000767
*RES
1 quiet_reg:Q q_out 0.018387
*END

*D_NET quiet 0.004134
*CONN
*I u_quiet:X O
*I quiet_reg:D I
*CAP
1 u_quiet:X 0.000819
2 quiet_reg:D 0.002067
3 u_hot:X u_quiet:X 0.001248
*RES
1 u_quiet:X quiet_reg:D 0.049550
*END

*D_NET rst_n 0.007201
*CONN
*P rst_n I
*I quiet_reg:RESET_B I
*I hot_reg:RESET_B I
*I faint_reg:RESET_B I
*CAP
1 rst_n 0.003011
2 quiet_reg:RESET_B 0.003600
3 hot_reg:RESET_B 0.000319
4 faint_reg:RESET_B 0.000271
*RES
1 rst_n quiet_reg:RESET_B 0.072182
2 quiet_reg:RESET_B faint_reg:RESET_B 0.006498
3 quiet_reg:RESET_B hot_reg:RESET_B 0.007639
*END

*D_NET t_out 0.006624
*CONN
*I u_tap:X O
*P t_out O
*CAP
1 u_tap:X 0.003312
2 t_out 0.003312
*RES
1 u_tap:X t_out 0.079400
*END

