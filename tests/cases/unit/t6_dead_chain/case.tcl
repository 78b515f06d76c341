set top t6_dead_chain
set die {0 0 57.6 15.12}
set modes {func}
set ports {clk 0 0.50 rst_n 0 1.30 hdr[0] 0 2.10 hdr[1] 0 2.90 hdr[2] 0 3.70 hdr[3] 0 4.50 hdr[4] 0 5.30 hdr[5] 0 6.10 hdr[6] 0 6.90 hdr[7] 0 7.70 hdr[8] 0 8.50 hdr[9] 0 9.30 hdr[10] 0 10.10 hdr[11] 0 10.90 key[0] 0 11.70 key[1] 0 12.50 key[2] 0 13.30 key[3] 0 14.10 match 57.6 1.00 tag[0] 57.6 3.50 tag[1] 57.6 6.00 tag[2] 57.6 8.50 tag[3] 57.6 11.00}
set dont_touch_nets {}
set blockages {}
