kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_host"
period_ns = 1.0
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "*"
period_ns = 2.4
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "clk_half"
period_ns = 4.8
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "phy_clk_out"
period_ns = 4.8
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_ns = [0.1, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "phy_rdata*"
input_ns = [1.2, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
