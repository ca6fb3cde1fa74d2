kind = "block"
kit = "asap7"

[timing]
max_delay_ns = 0.87

[[timing.clock]]
name = "cclk"
period_ns = 0.87
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "bclk"
period_ns = 1.2
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "core_bclk"
modes = ["lowspeed"]
period_ns = 1.2
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
