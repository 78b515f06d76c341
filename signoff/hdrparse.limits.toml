kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[timing]
max_delay_ns = 8.8

[[timing.clock]]
name = "clk_line"
period_ns = 8.8
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = "clk_reg"
period_ns = 10.0
uncertainty_ns = [0.05, 0.15]

[[timing.port]]
name = "*"
input_pct = [2, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10
