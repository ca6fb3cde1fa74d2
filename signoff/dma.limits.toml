kind = "block"
kit = "ihp-sg13g2"

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "sys_clk"
period_ns = 10.0
uncertainty_ns = [0.05, 0.1]

[[timing.clock]]
name = "bus_clk"
period_ns = 20.0
uncertainty_ns = [0.05, 0.1]

[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bus_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10
