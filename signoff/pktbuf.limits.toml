kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk_in"
period_ns = 6.0
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = "clk_eg_a"
period_ns = 7.5
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = "clk_eg_b"
period_ns = 10.0
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = "clk_reg"
period_ns = 7.0
uncertainty_ns = [0.05, 0.15]

[[timing.port]]
name = "*"
input_pct = [2, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_in_n", "rst_eg_n", "rst_reg_n"]
reason = "outside pins, each released through its own two-stage synchroniser in every domain that it resets"
